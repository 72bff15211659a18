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


# The mutant's query flags beside the original's, in every lane, with what
# keeps them equal: every batch that a lane holds past its forward pass carries
# the lane's query flag. The proof assumes that ALPHA reaches a lane only while
# it holds no batch, and takes the alpha register's clock gate as an enable,
# scan_en being low. meta_query is read only where the flags are compared.
META_QUERY_PRODUCT = """
    logic [META_DEPTH-1:0] mutant_meta_query;
    logic                  holding;
    logic                  entering_query;

    assign holding = wait_valid || backward_active || (|meta_valid);
    assign entering_query = backward_continue ? backward_query : wait_query;

    always_ff @(posedge clk) begin
        if (!(frame_cycle == BACKWARD_LAST)) begin
            mutant_meta_query <= {mutant_meta_query[META_DEPTH-2:0], entering_query};
        end
    end

    (* keep *) logic mutant_query_agree;
    (* keep *) logic mutant_query_armed;
    (* keep *) logic alpha_when_empty;

    assign mutant_query_agree =
        (!(meta_valid[UP_META] && (frame_cycle == INVERSE_UP)) || (mutant_meta_query[UP_META] == meta_query[UP_META]))
        && (!(meta_valid[META_DEPTH-1] && (frame_cycle == INVERSE_OUT))
            || (mutant_meta_query[META_DEPTH-1] == meta_query[META_DEPTH-1]))
        && (!forward_active || (forward_query == lane_query))
        && (!holding || (wait_query == lane_query))
        && (!backward_active || (backward_query == lane_query))
        && (!meta_valid[0] || ((meta_query[0] == lane_query) && (mutant_meta_query[0] == lane_query)))
        && (!meta_valid[1] || ((meta_query[1] == lane_query) && (mutant_meta_query[1] == lane_query)));
    assign mutant_query_armed = checks_armed && !rst;
    assign alpha_when_empty = !alpha_valid || !(forward_active || holding);

endmodule
"""

LANE_QUERY_OLD = """    always_ff @(posedge lane_alpha_clk) begin
        lane_alpha <= data[127:0];
        lane_query <= alpha_query;
    end
"""
LANE_QUERY_NEW = """    always_ff @(posedge lane_alpha_clk) begin
        lane_alpha <= data[127:0];
    end

    always_ff @(posedge clk) begin
        if (alpha_valid || rst) begin
            lane_query <= alpha_query;
        end
    end
"""


def meta_query_product(root):
    path = root / "rtl/lane/lue_batch_inverter.sv"
    text = path.read_text()
    if not text.endswith("\nendmodule\n"):
        raise MutantError("%s: does not end with its endmodule" % path.name)
    for line in text.splitlines():
        if re.search(r"\bmeta_query\b", line) and not re.match(
                r"\s*(logic \[META_DEPTH-1:0\]\s+meta_query;|meta_query <= |assign emit_query = meta_query\[META_DEPTH-1\];"
                r"|assign inverse_info = \{meta_counted\[UP_META\] && meta_query\[UP_META\], meta_query\[UP_META\],)",
                line):
            raise MutantError("%s: meta_query is read in '%s'" % (path.name, line.strip()))
    text = replace_once(text, LANE_QUERY_OLD, LANE_QUERY_NEW, path.name)
    path.write_text(text[:-len("endmodule\n")] + META_QUERY_PRODUCT.lstrip("\n"))


# For the bench: a second round-sum unit that takes only the mutant's clear,
# beside the design's, and an error in any cycle in which their outputs differ.
SUMCHECK_CLEAR_OBSERVE = """
    logic         mutant_clear_q;
    logic         mutant_low_valid;
    logic         mutant_valid;
    ext_t         mutant_g0;
    ext_t         mutant_g1;
    ext_t         mutant_g2;
    logic         mutant_finals_ready;
    ext_t         mutant_finals_m [8];
    ext_t         mutant_finals_t [8];
    logic         mutant_query_valid;
    ext_t         mutant_query_sum;
    logic         mutant_total_valid;
    logic [2:0]   mutant_total_lane;
    ext_t         mutant_total;

    always_ff @(posedge clk) begin
        mutant_clear_q <= rst ? 1'b0 : top_load;
    end

    lue_round_sum u_round_sum_mutant (
        .clk          (clk),
        .rst          (rst),
        .lane_valid   (lane_valid),
        .lane_op      (lane_op),
        .lane_data    (lane_data),
        .clear        (mutant_clear_q),
        .sum_low_valid(mutant_low_valid),
        .sum_valid    (mutant_valid),
        .sum_g0       (mutant_g0),
        .sum_g1       (mutant_g1),
        .sum_g2       (mutant_g2),
        .final_ready  (mutant_finals_ready),
        .final_m      (mutant_finals_m),
        .final_t      (mutant_finals_t),
        .query_clear  (query_clear_q),
        .query_start  (query_start),
        .query_valid  (mutant_query_valid),
        .query_sum    (mutant_query_sum),
        .total_valid  (mutant_total_valid),
        .total_lane   (mutant_total_lane),
        .total        (mutant_total)
    );

    always_ff @(posedge clk) begin
        if (checks_armed && !rst) begin
            if ({mutant_low_valid, mutant_valid, mutant_finals_ready, mutant_query_valid, mutant_total_valid}
                != {parts_low_valid, parts_valid, finals_ready, query_valid, inverter_valid}
                || {mutant_g0, mutant_g1, mutant_g2, mutant_query_sum, mutant_total, mutant_total_lane}
                != {parts_g0, parts_g1, parts_g2, query_sum, inverter_total, inverter_lane}) begin
                $error("mutant round sums differ from the design's");
            end
            for (int lane = 0; lane < 8; lane++) begin
                if (mutant_finals_m[lane] != finals_m[lane] || mutant_finals_t[lane] != finals_t[lane]) begin
                    $error("mutant FINAL pair of lane %0d differs from the design's", lane);
                end
            end
        end
    end

endmodule
"""


# The mutant's clear is the sequencer's top_load term alone.
def sumcheck_clear_observe(root, clear="top_load"):
    path = root / "rtl/top/lue_sumcheck_ctl.sv"
    text = path.read_text()
    replace_once(text, "assign parts_clear = ((state == SC_IDLE) & start) | ((state == SC_FINALS) & finals_ready);",
                 "", path.name)
    replace_once(text, "assign top_load = (state == SC_FINALS) & finals_ready;", "", path.name)
    path = root / "rtl/top/lue_top.sv"
    text = path.read_text()
    if not text.endswith("\nendmodule\n"):
        raise MutantError("%s: does not end with its endmodule" % path.name)
    replace_once(text, "        .clear        (parts_clear_q),\n", "", path.name)
    observer = replace_once(SUMCHECK_CLEAR_OBSERVE.lstrip("\n"), "rst ? 1'b0 : top_load", "rst ? 1'b0 : " + clear,
                            "the observer")
    path.write_text(text[:-len("endmodule\n")] + observer)


# For the bench: the query-flag product of every lane, with an error in any
# cycle in which it fails
META_QUERY_OBSERVE = """
    always_ff @(posedge clk) begin
        if (mutant_query_armed && !mutant_query_agree) begin
            $error("mutant query flags part from the design's");
        end
        if (mutant_query_armed && !alpha_when_empty) begin
            $error("ALPHA while the lane holds a batch");
        end
    end

endmodule
"""


def meta_query_observe(root, fault=False):
    meta_query_product(root)
    path = root / "rtl/lane/lue_batch_inverter.sv"
    text = path.read_text()
    if fault:
        text = replace_once(text, "{mutant_meta_query[META_DEPTH-2:0], entering_query}",
                            "{mutant_meta_query[META_DEPTH-2:0], !entering_query}", path.name)
    path.write_text(text[:-len("endmodule\n")] + META_QUERY_OBSERVE.lstrip("\n"))


MUTANTS = {
    "sumcheck_clear": sumcheck_clear,
    "write_address": lambda root: lane_copy(root, 5, "lue_sumcheck", write_address),
    "meta_query": lambda root: lane_copy(root, 1, "lue_batch_inverter", meta_query),
    "write_address_product": lambda root: lane_copy(root, 5, "lue_sumcheck", write_address_product),
    "meta_query_product": meta_query_product,
    "meta_query_observe": meta_query_observe,
    "sumcheck_clear_observe": sumcheck_clear_observe,
    # planted faults for the observers: the query flag inverted as it enters,
    # and a round-sum unit that is never cleared
    "meta_query_observe_fault": lambda root: meta_query_observe(root, fault=True),
    "sumcheck_clear_observe_fault": lambda root: sumcheck_clear_observe(root, clear="1'b0"),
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
