// Field aligner (ALN): packs the kept codes of each beat and writes them into the slot at the current fill.
// A five-level network moves every code down by the count of dropped bytes ahead of it, one bit per level and least
// significant first. A dropped byte only meets the codes behind it and loses to the code arriving from above, so the
// network needs no valid bits. A logarithmic shifter then moves the packed beat up to the fill. Positions past the new
// length are written empty (0xF), and each position's own clock gate keeps the positions below the fill.
module npe_field_aligner
  import npe_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  input  logic beat_valid,
  input  logic [4*BEAT_BYTES-1:0] beat_codes,
  input  logic [4*BEAT_BYTES-1:0] beat_nulls_before,
  input  logic [4:0] beat_lower_nulls,
  input  logic [6:0] beat_base,
  input  logic [6:0] beat_length,
  input  logic beat_last,
  input  logic beat_lost,
  input  logic [TAG_BITS-1:0] beat_tag,

  output logic field_valid,
  output logic [4*SLOT_CHARS-1:0] slot_codes,
  output logic [5:0] field_length,
  output logic field_overlong,
  output logic field_lost,
  output logic [TAG_BITS-1:0] field_tag
);

  localparam int LEVELS = 5;

  // packing network
  logic [3:0] packed_code [LEVELS+1][BEAT_BYTES];
  logic [4:0] packed_nulls [LEVELS+1][BEAT_BYTES];

  always_comb begin
    for (int p = 0; p < BEAT_BYTES; p++) begin
      packed_code[0][p] = beat_codes[4*p +: 4];
      if (p < BEAT_BYTES / 2) begin
        packed_nulls[0][p] = {1'b0, beat_nulls_before[4*p +: 4]};
      end else begin
        packed_nulls[0][p] = {1'b0, beat_nulls_before[4*p +: 4]} + beat_lower_nulls;
      end
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int p = 0; p < BEAT_BYTES; p++) begin
        logic arriving;
        arriving = 1'b0;
        if (p + (1 << l) < BEAT_BYTES) begin
          arriving = packed_nulls[l][p + (1 << l)][l];
        end
        if (arriving) begin
          packed_code[l+1][p] = packed_code[l][p + (1 << l)];
          packed_nulls[l+1][p] = packed_nulls[l][p + (1 << l)];
        end else begin
          packed_code[l+1][p] = packed_code[l][p];
          packed_nulls[l+1][p] = packed_nulls[l][p];
        end
      end
    end
  end

  // shift to the fill
  logic [4*BEAT_BYTES-1:0] packed_beat;
  logic [4*(SLOT_CHARS+BEAT_BYTES)-1:0] placed_wide;
  logic [4*SLOT_CHARS-1:0] placed;

  always_comb begin
    for (int p = 0; p < BEAT_BYTES; p++) begin
      packed_beat[4*p +: 4] = packed_code[LEVELS][p];
    end
  end

  assign placed_wide = {{4*SLOT_CHARS{1'b0}}, packed_beat} << {beat_base, 2'b00};
  assign placed = placed_wide[4*SLOT_CHARS-1:0];

  // slot positions
  for (genvar j = 0; j < SLOT_CHARS; j++) begin : g_position
    logic write;
    logic position_clock;
    logic [3:0] position_code;
    logic [3:0] position_code_next;

    assign write = beat_valid && beat_base <= 7'(j);
    assign position_code_next = (7'(j) < beat_length) ? placed[4*j +: 4] : CODE_EMPTY;

    npe_clock_gate u_position_gate (
      .clock(clock),
      .enable(write),
      .scan_enable(scan_enable),
      .gated_clock(position_clock)
    );

    always_ff @(posedge position_clock) begin
      position_code <= position_code_next;
    end

    assign slot_codes[4*j +: 4] = position_code;
  end

  // field registers, loaded by the last beat
  logic field_end;
  logic field_clock;

  assign field_end = beat_valid & beat_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= field_end;
    end
  end

  npe_clock_gate u_field_gate (
    .clock(clock),
    .enable(field_end),
    .scan_enable(scan_enable),
    .gated_clock(field_clock)
  );

  always_ff @(posedge field_clock) begin
    field_length <= beat_length[5:0];
    field_overlong <= beat_length > 7'(SLOT_CHARS);
    field_lost <= beat_lost;
    field_tag <= beat_tag;
  end

endmodule
