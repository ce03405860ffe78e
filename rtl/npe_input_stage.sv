// Input stage (IN): port flops for one accepted beat, with its character codes and null-byte prefix counts.
// Each byte is coded to four bits as it arrives, and the dropped bytes ahead of every byte are counted within its
// half beat before the flops, so the aligner only has to move codes. The fill at which the beat lands is kept here
// too, with the length of the open field after the beat.
module npe_input_stage
  import npe_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  input  logic [8*BEAT_BYTES-1:0] in_tdata,
  input  logic [BEAT_BYTES-1:0] in_tkeep,
  input  logic [USER_BITS-1:0] in_tuser,
  input  logic in_tvalid,
  input  logic in_tready,

  output logic beat_valid,
  output logic [4*BEAT_BYTES-1:0] beat_codes,
  output logic [4*BEAT_BYTES-1:0] beat_nulls_before,
  output logic [9:0] beat_half_nulls,
  output logic [6:0] beat_base,
  output logic [6:0] beat_length,
  output logic beat_last,
  output logic beat_lost,
  output logic [TAG_BITS-1:0] beat_tag
);

  localparam logic [3:0] CODE_OTHER = 4'hE;
  localparam int HALF_BYTES = BEAT_BYTES / 2;
  localparam int HALF_LEVELS = 4;
  localparam int LENGTH_LIMIT = SLOT_CHARS + 1;

  logic first;
  logic last;
  logic any_kept;
  logic beat_used;
  logic field_open;
  logic beat_clock;

  // accepted beats
  assign first = in_tuser[USER_START];
  assign last = in_tuser[USER_END];
  assign any_kept = |in_tkeep;
  assign beat_used = in_tvalid & in_tready & (any_kept | first | last);

  // character codes
  logic [4*BEAT_BYTES-1:0] codes;

  always_comb begin
    for (int k = 0; k < BEAT_BYTES; k++) begin
      logic [7:0] character;
      character = in_tdata[8*k +: 8];
      if (character >= "0" && character <= "9") begin
        codes[4*k +: 4] = character[3:0];
      end else if (character == ".") begin
        codes[4*k +: 4] = CODE_POINT;
      end else if (character == "e" || character == "E") begin
        codes[4*k +: 4] = CODE_EXPONENT;
      end else if (character == "+") begin
        codes[4*k +: 4] = CODE_PLUS;
      end else if (character == "-") begin
        codes[4*k +: 4] = CODE_MINUS;
      end else begin
        codes[4*k +: 4] = CODE_OTHER;
      end
    end
  end

  // null-byte prefix counts within each half beat, Sklansky tree
  // Level l adds the count at the top of the lower half of each 2^(l+1) block into its upper half. We stop at
  // half beats to keep the port path short, and the aligner adds the lower half's total to the upper half.
  logic [4:0] inclusive_nulls [HALF_LEVELS+1][BEAT_BYTES];

  always_comb begin
    for (int k = 0; k < BEAT_BYTES; k++) begin
      inclusive_nulls[0][k] = {4'd0, ~in_tkeep[k]};
    end
    for (int l = 0; l < HALF_LEVELS; l++) begin
      for (int k = 0; k < BEAT_BYTES; k++) begin
        if (k[l]) begin
          inclusive_nulls[l+1][k] = inclusive_nulls[l][k] + inclusive_nulls[l][((k >> l) << l) - 1];
        end else begin
          inclusive_nulls[l+1][k] = inclusive_nulls[l][k];
        end
      end
    end
  end

  logic [4*BEAT_BYTES-1:0] nulls_before;
  logic [9:0] half_nulls;

  always_comb begin
    for (int k = 0; k < BEAT_BYTES; k++) begin
      if (k % HALF_BYTES == 0) begin
        nulls_before[4*k +: 4] = 4'd0;
      end else begin
        nulls_before[4*k +: 4] = inclusive_nulls[HALF_LEVELS][k-1][3:0];
      end
    end
  end

  assign half_nulls = {inclusive_nulls[HALF_LEVELS][BEAT_BYTES-1], inclusive_nulls[HALF_LEVELS][HALF_BYTES-1]};

  // fill and length of the open field
  // The length after the registered beat is worked out from its fill and null counts, so no add follows the ports.
  // We clamp the next fill one past the slot, which keeps long fields from wrapping.
  logic [6:0] clamped_length;
  logic [6:0] base;
  logic lost;

  assign beat_length = beat_base + 7'(BEAT_BYTES) - {2'b00, beat_half_nulls[4:0]} - {2'b00, beat_half_nulls[9:5]};
  assign clamped_length = (beat_length > 7'(LENGTH_LIMIT)) ? 7'(LENGTH_LIMIT) : beat_length;
  assign base = (first || !field_open) ? 7'd0 : clamped_length;
  assign lost = !first && (!field_open || beat_lost);

  // control on the free clock
  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      field_open <= 1'b0;
    end else begin
      beat_valid <= beat_used;
      if (beat_used) begin
        field_open <= !last;
      end
    end
  end

  // beat registers
  // The gate opens on every transfer, kept bytes or not, because the OR over in_tkeep did not fit between the
  // input delay and the gate's setup. An empty beat then loads its nulls and the unchanged fill, which the next
  // beat reads exactly as it would have read the beat before it, and beat_valid stays low for it.
  npe_clock_gate u_beat_gate (
    .clock(clock),
    .enable(in_tvalid & in_tready),
    .scan_enable(scan_enable),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_codes <= codes;
    beat_nulls_before <= nulls_before;
    beat_half_nulls <= half_nulls;
    beat_base <= base;
    beat_last <= last;
    beat_lost <= lost;
    beat_tag <= in_tuser[TAG_BITS:1];
  end

endmodule
