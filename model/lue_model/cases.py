"""Case files: writing them from the model, reading them back and replaying them."""

from collections import Counter
from dataclasses import dataclass, field

from .block import Block, Inverse


class CaseWriter:
    def __init__(self, first_line):
        self.lines = [first_line]
        self.block = Block()

    def comment(self, text=""):
        self.lines.append(f"# {text}".rstrip())

    def beat(self, cmd, data):
        self.lines.append(f"I {int(cmd)} {data:064x}")
        self.block.send(cmd, data)

    def command(self, data):
        self.beat(1, data)

    def data(self, data):
        self.beat(0, data)

    def challenge(self, element):
        self.flush()
        self.lines.append(f"C {element.pack():032x}")
        self.block.challenge(element.pack())
        self.flush()

    def flush(self):
        for item in self.block.take():
            self.lines.append(format_output(item))

    def finish(self):
        self.flush()
        block = self.block
        self.comment(f"QUERIES {block.queries:08x}, BATCHES {block.batches:08x}")
        self.lines.append(f"X {block.errors:02x}")
        return "\n".join(self.lines) + "\n"


def format_output(item):
    if isinstance(item, Inverse):
        return (f"V {item.kind} {item.batch} {item.value} {item.lane} "
                f"{item.element.pack():032x}")
    return f"E {item.kind} {item.tag:08x} {item.data:064x}"


@dataclass
class Case:
    beats: list = field(default_factory=list)
    challenges: list = field(default_factory=list)
    inverses: list = field(default_factory=list)
    ordered: list = field(default_factory=list)
    errors: int = None


def read_case(text):
    case = Case()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            key, args = words[0], words[1:]
            if key == "I" and len(args) == 2:
                case.beats.append((int(args[0]), int(args[1], 16)))
            elif key == "C" and len(args) == 1:
                case.challenges.append(int(args[0], 16))
            elif key == "V" and len(args) == 5:
                case.inverses.append(tuple(int(a) for a in args[:4]) + (int(args[4], 16),))
            elif key == "E" and len(args) == 3:
                case.ordered.append((int(args[0]), int(args[1], 16), int(args[2], 16)))
            elif key == "X" and len(args) == 1:
                case.errors = int(args[0], 16)
            else:
                raise ValueError(key)
        except ValueError as error:
            raise ValueError(f"line {number}: cannot read {line!r}") from error
    return case


def replay(case):
    """Run a case's beats and challenges through a fresh model and list every difference."""
    block = Block()
    challenges = iter(case.challenges)
    for cmd, data in case.beats:
        block.send(cmd, data)
        while block.waiting_for_challenge:
            block.challenge(next(challenges))

    inverses = Counter()
    ordered = []
    for item in block.take():
        if isinstance(item, Inverse):
            inverses[(item.kind, item.batch, item.value, item.lane, item.element.pack())] += 1
        else:
            ordered.append((item.kind, item.tag, item.data))

    problems = []
    if block.busy:
        problems.append("the last operation did not complete")
    if next(challenges, None) is not None:
        problems.append("challenges left over")
    if inverses != Counter(case.inverses):
        problems.append("inverses differ")
    if ordered != case.ordered:
        problems.append("ordered beats differ")
    if case.errors is None or block.errors != case.errors:
        problems.append(f"ERRORS {block.errors:02x} against {case.errors}")
    return problems
