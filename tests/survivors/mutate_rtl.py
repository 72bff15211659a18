#!/usr/bin/env python3
"""Copies of the RTL with one surviving mutant of the sign-off's draw."""

import argparse
import pathlib
import re
import shutil
import sys


class MutantError(Exception):
    pass


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise MutantError("%s: expected one '%s', found %d" % (where, old.strip().splitlines()[0], count))
    return text.replace(old, new)


def module_text(text, name, where):
    match = re.search(r"^module %s\b.*?^endmodule\n" % re.escape(name), text, re.M | re.S)
    if not match:
        raise MutantError("%s: no module %s" % (where, name))
    return match.group(0)


def renamed(text, old, new, where):
    text, count = re.subn(r"^module %s\b" % re.escape(old), "module " + new, text, flags=re.M)
    if count != 1:
        raise MutantError("%s: expected one module %s, found %d" % (where, old, count))
    return text


# lue_sumcheck_ctl line 183: 'state == SC_IDLE' stuck at 0 in parts_clear
def sumcheck_clear(root):
    path = root / "rtl/top/lue_sumcheck_ctl.sv"
    text = path.read_text()
    text = replace_once(text, "assign parts_clear = ((state == SC_IDLE) & start) |",
                        "assign parts_clear = (1'b0 & start) |", path.name)
    path.write_text(text)


# lue_sumcheck line 419: the table inverse's condition inverted for write_address alone
WRITE_ADDRESS_OLD = """            write_address <= table_inverse_row[8:1];
"""
WRITE_ADDRESS_NEW = """
    always_ff @(posedge clk) begin
        if (rst) begin
            write_address <= '0;
        end else if (fold_mode && result_valid) begin
            write_address <= {1'b0, writeback_pair[7:1]};
        end else if (!(!busy && table_inverse_valid)) begin
            write_address <= table_inverse_row[8:1];
        end
    end

    // port requests
"""


def write_address(text, where):
    text = replace_once(text, WRITE_ADDRESS_OLD, "", where)
    text = replace_once(text, "            write_address <= '0;\n", "", where)
    text = replace_once(text, "            write_address <= {1'b0, writeback_pair[7:1]};\n", "", where)
    return replace_once(text, "\n    // port requests\n", WRITE_ADDRESS_NEW, where)


# lue_batch_inverter line 636: 'frame_cycle == BACKWARD_LAST' inverted for meta_query alone
META_QUERY_OLD = """            meta_query <= {meta_query[META_DEPTH-2:0], backward_continue ? backward_query : wait_query};
"""
META_QUERY_NEW = """
    always_ff @(posedge clk) begin
        if (!(frame_cycle == BACKWARD_LAST)) begin
            meta_query <= {meta_query[META_DEPTH-2:0], backward_continue ? backward_query : wait_query};
        end
    end

    // inverse out
"""


def meta_query(text, where):
    text = replace_once(text, META_QUERY_OLD, "", where)
    return replace_once(text, "\n    // inverse out\n", META_QUERY_NEW, where)


# A lane mutant changes one instance only: the lane and the changed module get
# copies of their own, appended to their files, so the file lists stay as they are.
def lane_copy(root, lane, module, change):
    where = "rtl/lane/%s.sv" % module
    path = root / where
    text = path.read_text()
    body = change(renamed(module_text(text, module, where), module, module + "_copy", where), where)
    path.write_text(text + "\n" + body)

    path = root / "rtl/lane/lue_lane.sv"
    text = path.read_text()
    body = renamed(module_text(text, "lue_lane", path.name), "lue_lane", "lue_lane_copy", path.name)
    body = replace_once(body, "    %s u_" % module, "    %s_copy u_" % module, path.name)
    path.write_text(text + "\n" + body)

    path = root / "rtl/top/lue_top.sv"
    text = path.read_text()
    path.write_text(replace_once(text, "    lue_lane u_lane_%d (" % lane, "    lue_lane_copy u_lane_%d (" % lane, path.name))


# The mutant's write address beside the original's, every other register
# shared. mutant_pins_agree holds in every cycle after a reset exactly when the
# column macros of both designs see the same pins, so the two never part. The
# proof script asserts mutant_pins_agree where mutant_pins_armed is high.
WRITE_ADDRESS_PRODUCT = """
    logic [7:0]       mutant_write_address;
    logic [3:0][7:0]  mutant_column_address;

    always_ff @(posedge clk) begin
        if (rst) begin
            mutant_write_address <= '0;
        end else if (fold_mode && result_valid) begin
            mutant_write_address <= {1'b0, writeback_pair[7:1]};
        end else if (!(!busy && table_inverse_valid)) begin
            mutant_write_address <= table_inverse_row[8:1];
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            if (clearing) begin
                mutant_column_address[c] = count[7:0];
            end else if (copy_write && c < 2) begin
                mutant_column_address[c] = copy_write_address;
            end else if (write_request[c]) begin
                mutant_column_address[c] = mutant_write_address;
            end else begin
                mutant_column_address[c] = read_address;
            end
        end
    end

    (* keep *) logic mutant_pins_agree;
    (* keep *) logic mutant_pins_armed;

    assign mutant_pins_agree = mutant_column_address == column_address;
    assign mutant_pins_armed = checks_armed && !rst;

endmodule
"""


COLUMN_ADDRESS = """            if (clearing) begin
                column_address[c] = count[7:0];
            end else if (copy_write && c < 2) begin
                column_address[c] = copy_write_address;
            end else if (write_request[c]) begin
                column_address[c] = write_address;
            end else begin
                column_address[c] = read_address;
            end
"""


# The lockstep argument needs write_address to be read by the column addresses
# alone, in the form that the product repeats.
def write_address_product(text, where, fold_write_back=True):
    if not text.endswith("\nendmodule\n"):
        raise MutantError("%s: lue_sumcheck does not end with its endmodule" % where)
    replace_once(text, COLUMN_ADDRESS, "", where)
    for line in text.splitlines():
        if re.search(r"(?<!\w)write_address\b", line) and not re.match(
                r"\s*(logic \[7:0\]\s+write_address;|write_address <= |column_address\[c\] = write_address;)", line):
            raise MutantError("%s: write_address is read in '%s'" % (where, line.strip()))
    product = WRITE_ADDRESS_PRODUCT.lstrip("\n")
    if not fold_write_back:
        product = replace_once(product, "fold_mode && result_valid", "1'b0", "the product")
    return text[:-len("endmodule\n")] + product


MUTANTS = {
    "sumcheck_clear": sumcheck_clear,
    "write_address": lambda root: lane_copy(root, 5, "lue_sumcheck", write_address),
    "meta_query": lambda root: lane_copy(root, 1, "lue_batch_inverter", meta_query),
    "write_address_product": lambda root: lane_copy(root, 5, "lue_sumcheck", write_address_product),
    # a planted fault for the proof: the mutant's register misses the fold write-back
    "write_address_product_fault": lambda root: lane_copy(
        root, 5, "lue_sumcheck", lambda text, where: write_address_product(text, where, fold_write_back=False)),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="the RTL folder to copy")
    parser.add_argument("--out", required=True, help="folder that gets the copy as rtl/")
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    args = parser.parse_args()

    root = pathlib.Path(args.out)
    try:
        if (root / "rtl").exists():
            shutil.rmtree(root / "rtl")
        root.mkdir(parents=True, exist_ok=True)
        shutil.copytree(args.rtl, root / "rtl")
        MUTANTS[args.mutant](root)
        print("mutate_rtl: %s written to %s" % (args.mutant, root / "rtl"))
    except (MutantError, OSError) as error:
        print("FAIL: mutate_rtl: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
