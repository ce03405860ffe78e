// The scaler normalizes each field in cycle 5 and issues it to the multiplier at edge 6,
// or holds it in the issue queue while the issue register is taken by a granted second
// pass or an older field. RND decides in the cycle after the product whether the field
// takes a second pass with the low table half, which recirculates through the same issue
// register. Exact binary fractions are found by a divisibility test in cycle 6, so their
// slot is requested before the second pass is needed.
module npe_scaler
  import npe_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  reduced_field_t reduced_field,
  input  logic [127:0] table_entry,
  output logic predict_slot_request,
  output logic recirculate_slot_request,
  output rounding_field_t rounding_field,
  output logic second_pass_event,
  output logic deadline_event
);

  // record layouts
  // The sideband payload holds the low table half and three flags on a first pass, and the
  // first product (its high word above the nine ones, that part plus one, and its low word) on
  // a second pass.
  localparam int META_BITS = 3 + 1 + TAG_BITS + 11 + 6 + 1;
  localparam int OPERAND_BITS = 3 * 64;
  localparam int PAYLOAD_BITS = 55 + 55 + 64;
  localparam int SIDEBAND_BITS = 1 + 3 + 1 + TAG_BITS + 11 + 6 + 64 + PAYLOAD_BITS;
  localparam int SPARE_BITS = PAYLOAD_BITS - 64 - 3;

  // normalize
  logic nrm_valid;
  logic nrm_scale;
  logic nrm_may_recirculate;
  logic [5:0] nrm_leading_zeros;
  logic [63:0] nrm_normalized;
  logic [META_BITS-1:0] nrm_meta;
  logic [OPERAND_BITS-1:0] nrm_operands;

  npe_normalizer u_normalizer (
    .significand(reduced_field.significand),
    .leading_zeros(nrm_leading_zeros),
    .normalized(nrm_normalized)
  );

  assign nrm_valid = reduced_field.valid;
  assign nrm_scale = reduced_field.kind == KIND_SCALE;
  assign nrm_may_recirculate = nrm_scale & (|table_entry[63:0]);
  assign nrm_meta = {reduced_field.kind, reduced_field.sign, reduced_field.tag, reduced_field.power, nrm_leading_zeros,
                     nrm_may_recirculate};
  assign nrm_operands = {nrm_normalized, table_entry};

  // issue selection
  logic grant;
  logic queue_head_valid;
  logic select_nrm;
  logic queue_write;
  logic queue_pop;
  logic issue_load;

  assign select_nrm = ~grant & ~queue_head_valid;
  assign queue_write = nrm_valid & (grant | queue_head_valid);
  assign queue_pop = queue_head_valid & ~grant;
  assign issue_load = grant | queue_head_valid | nrm_valid;

  // divisibility prediction
  logic [2:0] queue_tail;
  logic divisible;
  logic predicted;
  logic mark_bypassed;
  logic [2:0] mark_slot;
  logic mark_held;
  logic mark_queue;
  logic mark_issued;
  logic mark_multiplier;
  logic [2:0] pipeline_predicted;

  npe_exact_predictor #(
    .CONTEXT_BITS(4)
  ) u_exact_predictor (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .candidate(reduced_field.valid & reduced_field.exact_candidate),
    .candidate_held(reduced_field.exact_candidate),
    .significand(reduced_field.significand[56:0]),
    .power_low(reduced_field.power[4:0]),
    .context_in({select_nrm, queue_tail}),
    .divisible(divisible),
    .predicted(predicted),
    .context_out({mark_bypassed, mark_slot})
  );

  assign predict_slot_request = divisible;

  // The mark is registered at edge 7 beside stage B and merged at edge 8 into the field's
  // record wherever the field is then. RND reads it with the first product, which is
  // registered at edge 9 at the earliest. Issued at 6, the field is in the multiplier's
  // second stage at edge 8, so the mark joins the chain there and meets the product at 9.
  // Issued at 7, it joins at the first stage and meets the product at 10. Issued at 8, it
  // takes the head bypass into the issue register. Issued later, it is written into the
  // field's queue entry at 8 and leaves with the entry.
  assign mark_queue = predicted & ~mark_bypassed & mark_held;
  assign mark_issued = predicted & ~mark_bypassed & ~mark_held;
  assign mark_multiplier = predicted & mark_bypassed;

  // prediction marks beside the multiplier stages
  always_ff @(posedge clock) begin
    if (reset) begin
      pipeline_predicted <= '0;
    end else begin
      pipeline_predicted[0] <= mark_issued;
      pipeline_predicted[1] <= pipeline_predicted[0] | mark_multiplier;
      pipeline_predicted[2] <= pipeline_predicted[1];
    end
  end

  // issue queue
  logic [META_BITS-1:0] head_meta;
  logic [OPERAND_BITS-1:0] head_operands;
  logic head_predicted;
  logic head_wait_ok;

  npe_issue_queue #(
    .META_BITS(META_BITS),
    .OPERAND_BITS(OPERAND_BITS)
  ) u_issue_queue (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .write_enable(queue_write),
    .write_meta(nrm_meta),
    .write_operands_enable(nrm_scale),
    .write_operands(nrm_operands),
    .write_slot(queue_tail),
    .pop(queue_pop),
    .mark_enable(mark_queue),
    .mark_slot(mark_slot),
    .mark_held(mark_held),
    .head_valid(queue_head_valid),
    .head_meta(head_meta),
    .head_operands(head_operands),
    .head_predicted(head_predicted),
    .head_wait_ok(head_wait_ok)
  );

  // first pass source, queue head ahead of NRM
  logic [META_BITS-1:0] first_meta;
  logic [OPERAND_BITS-1:0] first_operands;
  field_kind_t first_kind;
  logic first_sign;
  logic [TAG_BITS-1:0] first_tag;
  logic signed [10:0] first_power;
  logic [5:0] first_leading_zeros;
  logic first_may_recirculate;
  logic [63:0] first_normalized;
  logic [63:0] first_high;
  logic [63:0] first_low;
  logic first_predicted;
  logic first_wait_ok;

  assign first_meta = queue_head_valid ? head_meta : nrm_meta;
  assign first_operands = queue_head_valid ? head_operands : nrm_operands;
  assign first_predicted = queue_head_valid & head_predicted;
  assign first_wait_ok = ~queue_head_valid | head_wait_ok;
  assign first_kind = field_kind_t'(first_meta[META_BITS-1 -: 3]);
  assign {first_sign, first_tag, first_power, first_leading_zeros, first_may_recirculate} = first_meta[META_BITS-4:0];
  assign {first_normalized, first_high, first_low} = first_operands;

  // product side, unpacked
  logic product_valid;
  logic [127:0] product;
  logic [SIDEBAND_BITS-1:0] product_sideband;
  logic product_second;
  field_kind_t product_kind;
  logic product_sign;
  logic [TAG_BITS-1:0] product_tag;
  logic signed [10:0] product_power;
  logic [5:0] product_leading_zeros;
  logic [63:0] product_normalized;
  logic [PAYLOAD_BITS-1:0] product_payload;

  assign product_second = product_sideband[SIDEBAND_BITS-1];
  assign product_kind = field_kind_t'(product_sideband[SIDEBAND_BITS-2 -: 3]);
  assign {product_sign, product_tag, product_power, product_leading_zeros, product_normalized,
          product_payload} = product_sideband[SIDEBAND_BITS-5:0];

  // issue register
  logic issue_valid;
  logic issue_scale;
  logic issue_clock;
  logic operand_clock;
  logic issue_second;
  field_kind_t issue_kind;
  logic issue_sign;
  logic [TAG_BITS-1:0] issue_tag;
  logic signed [10:0] issue_power;
  logic [5:0] issue_leading_zeros;
  logic [PAYLOAD_BITS-1:0] issue_payload;
  logic [63:0] issue_multiplicand;
  logic [63:0] issue_multiplier;
  logic [SIDEBAND_BITS-1:0] issue_sideband;

  assign issue_scale = grant | (first_kind == KIND_SCALE);

  npe_clock_gate u_issue_gate (
    .clock(clock),
    .enable(issue_load),
    .scan_enable(scan_enable),
    .gated_clock(issue_clock)
  );

  // Operands load only for fields that use the multiplier, so other kinds leave its
  // inputs still.
  npe_clock_gate u_operand_gate (
    .clock(clock),
    .enable(issue_load & issue_scale),
    .scan_enable(scan_enable),
    .gated_clock(operand_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_load;
    end
  end

  // A second pass keeps the first product's high word above its nine ones, and its low word.
  // The increment of that high part is formed here, a cycle ahead, because RND's correction
  // must only select it. Formed in RND from the low word's carry, it became a ripple chain
  // behind that carry (about 600 ps at SS).
  logic [54:0] product_high_increment;

  npe_prefix_incrementer #(.WIDTH(55)) u_high_incrementer (
    .value(product[127:73]),
    .increment(1'b1),
    .sum(product_high_increment),
    .carry_out()
  );

  always_ff @(posedge issue_clock) begin
    if (grant) begin
      issue_second <= 1'b1;
      issue_kind <= product_kind;
      issue_sign <= product_sign;
      issue_tag <= product_tag;
      issue_power <= product_power;
      issue_leading_zeros <= product_leading_zeros;
      issue_payload <= {product_high_increment, product[127:73], product[63:0]};
    end else begin
      issue_second <= 1'b0;
      issue_kind <= first_kind;
      issue_sign <= first_sign;
      issue_tag <= first_tag;
      issue_power <= first_power;
      issue_leading_zeros <= first_leading_zeros;
      issue_payload <= {{SPARE_BITS{1'b0}}, first_predicted, first_wait_ok, first_may_recirculate, first_low};
    end
  end

  always_ff @(posedge operand_clock) begin
    if (grant) begin
      issue_multiplicand <= product_normalized;
      issue_multiplier <= product_payload[63:0];
    end else begin
      issue_multiplicand <= first_normalized;
      issue_multiplier <= first_high;
    end
  end

  assign issue_sideband = {issue_second, issue_kind, issue_sign, issue_tag, issue_power, issue_leading_zeros,
                           issue_multiplicand, issue_payload};

  // multiplier
  npe_multiplier #(
    .SIDEBAND_BITS(SIDEBAND_BITS)
  ) u_multiplier (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .issue_valid(issue_valid),
    .multiplicand(issue_multiplicand),
    .multiplier(issue_multiplier),
    .issue_sideband(issue_sideband),
    .product_valid(product_valid),
    .product(product),
    .product_sideband(product_sideband)
  );

  // round decision
  npe_round_decision u_round_decision (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .product_valid(product_valid),
    .product(product),
    .second_pass(product_second),
    .kind(product_kind),
    .sign(product_sign),
    .tag(product_tag),
    .power(product_power),
    .leading_zeros(product_leading_zeros),
    .normalized(product_normalized),
    .may_recirculate(product_payload[64]),
    .wait_ok(product_payload[65]),
    .predicted(product_payload[66] | pipeline_predicted[2]),
    .first_high_top(product_payload[118:64]),
    .first_high_increment(product_payload[173:119]),
    .first_low(product_payload[63:0]),
    .grant(grant),
    .rounding_field(rounding_field),
    .recirculate_slot_request(recirculate_slot_request),
    .second_pass_event(second_pass_event),
    .deadline_event(deadline_event)
  );

endmodule
