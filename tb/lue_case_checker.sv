// Compares the egress with the results of a case file from the Python model
module lue_case_checker
  import lue_field_pkg::*;
  import lue_tb_pkg::*;
(
  input logic clk,
  input logic out_valid,
  input logic [3:0] out_kind,
  input logic [31:0] out_tag,
  input logic [255:0] out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  longint cycle = 0;

  function automatic void inverse_half(bit [12:0] tag, bit [127:0] data);
    int batch;
    int value;
    batch = int'(tag[11:6]);
    value = int'(tag[5:0]);
    foreach (case_inverses[entry]) begin
      if (case_inverses[entry].kind != out_kind || case_inverses[entry].batch % 64 != batch ||
          case_inverses[entry].value != value)
        continue;
      if (case_inverses[entry].lane != batch % 8)
        fail($sformatf("case: inverse of batch %0d listed for lane %0d", batch, case_inverses[entry].lane));
      if (data != case_inverses[entry].data)
        fail($sformatf("case cycle %0d: kind %0d batch %0d value %0d is %s, the model has %s", cycle, out_kind,
                       batch, value, ext_text(data), ext_text(case_inverses[entry].data)));
      case_inverses.delete(entry);
      return;
    end
    fail($sformatf("case cycle %0d: inverse kind %0d batch %0d value %0d is not in the case", cycle, out_kind,
                   batch, value));
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (case_active && out_valid === 1'b1) begin
      if (out_kind == KIND_TABLE_INV || out_kind == KIND_QUERY_INV) begin
        if (out_tag[12]) inverse_half(out_tag[12:0], out_data[127:0]);
        if (out_tag[25]) inverse_half(out_tag[25:13], out_data[255:128]);
      end else if (case_beats.size() == 0) begin
        fail($sformatf("case cycle %0d: beat kind %0d tag %08h beyond the case", cycle, out_kind, out_tag));
      end else begin
        case_beat_t beat;
        beat = case_beats.pop_front();
        if (beat.kind != out_kind || beat.tag != out_tag ||
            (beat.data != out_data && (out_kind != KIND_QUERY_SUM || beat.data[127:0] != out_data[127:0])))
          fail($sformatf("case cycle %0d: beat kind %0d tag %08h data %064h, the model has kind %0d tag %08h data %064h",
                         cycle, out_kind, out_tag, out_data, beat.kind, beat.tag, beat.data));
      end
    end
  end

endmodule
