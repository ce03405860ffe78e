// Power table of three SRAM banks, selected by index bits 9:8.
// A lookup goes from the front end's EXT registers straight to the bank pins in cycle 3, the bank select is registered
// at edge 4 and the selected word at edge 5. A ring write is held until the first cycle without a lookup. It asks the
// input control for one free slot when it becomes pending and pulses write_done once the word is written.
module npe_table (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         table_read_valid,
  input  logic [9:0]   table_read_index,
  input  logic         write_request,
  input  logic [9:0]   write_index,
  input  logic [127:0] write_data,
  output logic         write_done,
  output logic         table_slot_request,
  output logic [127:0] table_entry
);

  // held ring write
  logic write_pending;
  logic write_capture;
  logic write_go;
  logic write_clock;
  logic [9:0] write_index_held;
  logic [127:0] write_data_held;

  assign write_capture = write_request & ~write_pending;
  assign write_go = write_pending & ~table_read_valid;
  assign table_slot_request = write_capture;

  npe_clock_gate u_write_gate (
    .clock(clock),
    .enable(write_capture),
    .scan_enable(scan_enable),
    .gated_clock(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_index_held <= write_index;
    write_data_held <= write_data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_pending <= write_capture | (write_pending & ~write_go);
      write_done <= write_go;
    end
  end

  // bank pins
  logic [7:0] bank_address;
  logic [2:0] bank_enable;
  logic [127:0] bank_read_data [3];

  // The address follows the lookup index unless a ring write is pending, so that it stays
  // on the last lookup's (the EXT registers hold it) between isolated fields.
  assign bank_address = (table_read_valid | ~write_pending) ? table_read_index[7:0] : write_index_held[7:0];

  for (genvar b = 0; b < 3; b++) begin : g_bank
    assign bank_enable[b] = table_read_valid ? (table_read_index[9:8] == 2'(b)) : (write_pending & (write_index_held[9:8] == 2'(b)));

    npe_sram_256x128 u_bank (
      .clock(clock),
      .chip_enable(bank_enable[b]),
      .write_enable(write_go),
      .address(bank_address),
      .write_data(write_data_held),
      .read_data(bank_read_data[b])
    );
  end

  // bank select at edge 4, kept from the last lookup between lookups so that the selected
  // word does not fall to zero and back around an isolated field; entry_load marks a lookup
  logic [2:0] read_select;
  logic entry_load;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_select <= 3'b000;
      entry_load <= 1'b0;
    end else begin
      if (table_read_valid) begin
        read_select <= bank_enable;
      end
      entry_load <= |(bank_enable & {3{table_read_valid}});
    end
  end

  // entry at edge 5
  logic entry_clock;
  logic [127:0] selected_entry;

  assign selected_entry = ({128{read_select[0]}} & bank_read_data[0]) | ({128{read_select[1]}} & bank_read_data[1]) | ({128{read_select[2]}} & bank_read_data[2]);

  npe_clock_gate u_entry_gate (
    .clock(clock),
    .enable(entry_load),
    .scan_enable(scan_enable),
    .gated_clock(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    table_entry <= selected_entry;
  end

endmodule
