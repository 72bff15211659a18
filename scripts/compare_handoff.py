#!/usr/bin/env python3
"""Compare two hand-off folders (``build/handoff/<revision>`` of two builds) file by file.

Every file of the reference folder must exist in the other folder and be
equal to it. A file that differs in its bytes passes only where the
difference is a date stamp: a SPEF whose lines differ in the ``*DATE`` line
alone, or a GDS whose records are the same but for the dates that its
library (BGNLIB) and cell (BGNSTR) records carry. Every other difference,
a missing or empty file, and a file that only the new folder has fail.
"""
import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def spef_without_date(path):
    hasher = hashlib.sha256()
    dates = 0
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"*DATE"):
                dates += 1
                continue
            hasher.update(line)
    return hasher.hexdigest(), dates


# GDSII record types whose body is a date stamp: BGNLIB and BGNSTR
DATE_RECORDS = {0x01, 0x05}


def gds_records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        yield data[position + 2], data[position:position + length]
        position += length


def gds_equal_but_dates(reference, candidate):
    """True when the two streams hold the same records but for the dates of BGNLIB and BGNSTR."""
    first, second = gds_records(reference), gds_records(candidate)
    for (kind_first, record_first), (kind_second, record_second) in zip(first, second):
        if kind_first != kind_second or len(record_first) != len(record_second):
            return False
        if kind_first not in DATE_RECORDS and record_first != record_second:
            return False
    # both streams must end together
    return next(first, None) is None and next(second, None) is None


def compare(reference, candidate):
    """Return (verdict, note) for one pair of files."""
    if not os.path.isfile(candidate):
        return "FAIL", "missing"
    if os.path.getsize(candidate) == 0 or os.path.getsize(reference) == 0:
        return "FAIL", "empty"
    if digest(reference) == digest(candidate):
        return "SAME", "byte for byte"
    if reference.endswith(".spef"):
        (first, dates_first), (second, dates_second) = spef_without_date(reference), spef_without_date(candidate)
        if first == second and dates_first == dates_second == 1:
            return "DATE", "equal but for the *DATE line"
        return "FAIL", "SPEF differs beyond its date"
    if reference.endswith(".gds"):
        if gds_equal_but_dates(reference, candidate):
            return "DATE", "equal but for the dates of its library and cells"
        return "FAIL", "GDS records differ beyond their dates"
    return "FAIL", "bytes differ"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="earlier hand-off folder")
    parser.add_argument("candidate", help="hand-off folder to judge")
    arguments = parser.parse_args()

    def files(root):
        found = set()
        for folder, _, names in os.walk(root):
            for name in names:
                found.add(os.path.relpath(os.path.join(folder, name), root))
        return found

    if not os.path.isdir(arguments.reference) or not os.path.isdir(arguments.candidate):
        print("FAIL: both folders must exist", file=sys.stderr)
        return 1
    reference_files = files(arguments.reference)
    candidate_files = files(arguments.candidate)
    if not reference_files:
        print(f"FAIL: {arguments.reference} holds no file", file=sys.stderr)
        return 1
    failed = 0
    for name in sorted(reference_files | candidate_files):
        if name not in reference_files:
            verdict, note = "FAIL", "only in the candidate"
        else:
            verdict, note = compare(os.path.join(arguments.reference, name), os.path.join(arguments.candidate, name))
        failed += verdict == "FAIL"
        print(f"{verdict:4}  {name}: {note}")
    total = len(reference_files | candidate_files)
    if failed:
        print(f"FAILED: {failed} of {total} files")
        return 1
    print(f"PASSED: {total} files equal (byte for byte or but for a date stamp)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
