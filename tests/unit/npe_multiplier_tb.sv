// Self-checking testbench of the scaler multiplier
module npe_multiplier_tb;

  localparam int SIDEBAND_BITS = 40;
  localparam int LATENCY = 3;

  logic clock = 1'b0;
  logic reset;
  logic scan_enable;
  logic issue_valid;
  logic [63:0] multiplicand;
  logic [63:0] multiplier;
  logic [SIDEBAND_BITS-1:0] issue_sideband;
  logic product_valid;
  logic [127:0] product;
  logic [SIDEBAND_BITS-1:0] product_sideband;

  npe_multiplier #(
    .SIDEBAND_BITS(SIDEBAND_BITS)
  ) dut (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .issue_valid(issue_valid),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .issue_sideband(issue_sideband),
    .product_valid(product_valid),
    .product(product),
    .product_sideband(product_sideband)
  );

  always #5 clock = ~clock;

  // expected pipeline, one entry per cycle from issue to product
  logic expected_valid [LATENCY];
  logic [127:0] expected_product [LATENCY];
  logic [SIDEBAND_BITS-1:0] expected_sideband [LATENCY];

  int passed = 0;
  int failed = 0;
  int issued = 0;
  int products_checked = 0;
  longint unsigned sequence_number = 0;

  function automatic void check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t: %s", $time, message);
      end
    end
  endfunction

  // reference product by shift and add, independent of the Booth recoding
  function automatic logic [127:0] reference_product(input logic [63:0] a, input logic [63:0] b);
    logic [127:0] total;
    total = '0;
    for (int i = 0; i < 64; i++) begin
      if (b[i]) begin
        total = total + ({64'd0, a} << i);
      end
    end
    return total;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] corner_word(input int index);
    case (index % 12)
      0: return 64'd0;
      1: return 64'd1;
      2: return 64'hFFFF_FFFF_FFFF_FFFF;
      3: return 64'hFFFF_FFFF_FFFF_FFFE;
      4: return 64'h8000_0000_0000_0000;
      5: return 64'h7FFF_FFFF_FFFF_FFFF;
      6: return 64'hAAAA_AAAA_AAAA_AAAA;
      7: return 64'h5555_5555_5555_5555;
      8: return 64'h8000_0000_0000_0001;
      9: return 64'd1 << ($urandom() % 64);
      10: return ~(64'd1 << ($urandom() % 64));
      default: return 64'hCCCC_CCCC_3333_3333;
    endcase
  endfunction

  // compare outputs with what entered LATENCY cycles ago
  task automatic check_outputs();
    check(product_valid === expected_valid[LATENCY-1], $sformatf("product_valid %b, expected %b", product_valid, expected_valid[LATENCY-1]));
    if (expected_valid[LATENCY-1] && product_valid === 1'b1) begin
      products_checked++;
      check(product === expected_product[LATENCY-1], $sformatf("product %h, expected %h", product, expected_product[LATENCY-1]));
      check(product_sideband === expected_sideband[LATENCY-1], $sformatf("sideband %h, expected %h", product_sideband, expected_sideband[LATENCY-1]));
    end
  endtask

  // one cycle: check, then drive the next issue after the falling edge
  task automatic cycle(input logic valid, input logic [63:0] a, input logic [63:0] b, input logic reset_value);
    @(negedge clock);
    check_outputs();
    for (int s = LATENCY - 1; s > 0; s--) begin
      expected_valid[s] = expected_valid[s-1] && !reset_value;
      expected_product[s] = expected_product[s-1];
      expected_sideband[s] = expected_sideband[s-1];
    end
    expected_valid[0] = valid && !reset_value;
    expected_product[0] = reference_product(a, b);
    expected_sideband[0] = {sequence_number[23:0], 16'($urandom())};
    reset = reset_value;
    issue_valid = valid;
    multiplicand = a;
    multiplier = b;
    issue_sideband = expected_sideband[0];
    if (valid) begin
      issued++;
      sequence_number++;
    end
  endtask

  initial begin
    reset = 1'b1;
    scan_enable = 1'b0;
    issue_valid = 1'b0;
    multiplicand = '0;
    multiplier = '0;
    issue_sideband = '0;
    for (int s = 0; s < LATENCY; s++) begin
      expected_valid[s] = 1'b0;
      expected_product[s] = '0;
      expected_sideband[s] = '0;
    end
    repeat (4) @(negedge clock);
    reset = 1'b0;
    @(negedge clock);

    // corner operands, back to back
    for (int i = 0; i < 12; i++) begin
      for (int j = 0; j < 12; j++) begin
        cycle(1'b1, corner_word(i), corner_word(j), 1'b0);
      end
    end
    for (int i = 0; i < 64; i++) begin
      cycle(1'b1, 64'd1 << i, 64'hFFFF_FFFF_FFFF_FFFF, 1'b0);
      cycle(1'b1, 64'hFFFF_FFFF_FFFF_FFFF, 64'd1 << i, 1'b0);
      cycle(1'b1, 64'd1 << i, 64'd1 << (63 - i), 1'b0);
    end

    // single issues with gaps of one to four cycles, random operands while idle
    for (int i = 0; i < 200; i++) begin
      cycle(1'b1, random_word(), random_word(), 1'b0);
      repeat (1 + (i % 4)) begin
        cycle(1'b0, random_word(), random_word(), 1'b0);
      end
    end

    // random traffic at several loads
    for (int load = 10; load <= 100; load += 30) begin
      for (int i = 0; i < 5000; i++) begin
        logic valid;
        valid = ($urandom() % 100) < load;
        if ($urandom() % 4 == 0) begin
          cycle(valid, corner_word($urandom()), random_word(), 1'b0);
        end else begin
          cycle(valid, random_word(), random_word(), 1'b0);
        end
      end
    end

    // scan enable opens the gates but must not disturb valid products
    for (int i = 0; i < 2000; i++) begin
      scan_enable = ($urandom() % 2) == 1;
      cycle(($urandom() % 2) == 1, random_word(), random_word(), 1'b0);
    end
    scan_enable = 1'b0;

    // reset in mid-traffic, then an issue in the first cycle after it
    for (int i = 0; i < 50; i++) begin
      repeat (1 + ($urandom() % 6)) begin
        cycle(1'b1, random_word(), random_word(), 1'b0);
      end
      repeat (1 + ($urandom() % 3)) begin
        cycle(($urandom() % 2) == 1, random_word(), random_word(), 1'b1);
      end
      cycle(1'b1, random_word(), random_word(), 1'b0);
      cycle(1'b0, random_word(), random_word(), 1'b0);
    end

    // drain
    repeat (LATENCY + 1) begin
      cycle(1'b0, '0, '0, 1'b0);
    end

    check(products_checked > 10000, $sformatf("only %0d products were checked", products_checked));
    $display("npe_multiplier_tb: %0d issued, %0d products checked", issued, products_checked);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "npe_multiplier_tb failed");
    end
    $finish;
  end

endmodule
