module scw_accumulate
  import scw_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [SET_W-1:0]       in_set,
  input  logic                   in_way,
  input  logic                   in_new_slot,
  input  logic [PSUM_LINE_W-1:0] in_psum,
  output logic                   in_ready,
  input  logic                   drain_req_valid,
  input  logic [SET_W-1:0]       drain_req_set,
  input  logic                   drain_req_way,
  output logic [ACC_LINE_W-1:0]  bank0_read_data,
  output logic [ACC_LINE_W-1:0]  bank1_read_data,
  output logic                   occupied
);

  localparam int HALF_W = ACC_LINE_W / 2;

  // read stage registers
  logic                   read_valid_q;
  logic [SET_W-1:0]       read_set_q;
  logic                   read_way_q;
  logic                   read_new_slot_q;
  logic [PSUM_LINE_W-1:0] read_psum_q;
  logic                   read_advance;
  logic                   read_load;
  logic                   read_clk;

  assign in_ready = !read_valid_q || read_advance;
  assign read_load = in_valid && in_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      read_valid_q <= 1'b0;
    else if (in_ready)
      read_valid_q <= in_valid;
  end

  scw_clock_gate u_read_gate (
    .clk        (core_clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_set_q <= in_set;
    read_way_q <= in_way;
    read_new_slot_q <= in_new_slot;
    read_psum_q <= in_psum;
  end

  // add stage registers
  logic                   add_valid_q;
  logic [SET_W:0]         add_slot_q;
  logic [PSUM_LINE_W-1:0] add_psum_q;
  logic [1:0]             add_from_bank_q [LANES];
  logic [FWD_DEPTH-1:0]   add_from_window_q [LANES];
  logic                   add_clk;

  // forwarding window
  logic [ACC_LINE_W-1:0] add_result;
  logic [FWD_DEPTH-1:0]  held_select;
  logic                  held_any;
  logic                  lost_update;
  logic                  window_full;
  logic                  write_valid;
  logic [SET_W:0]        write_slot;
  logic [ACC_LINE_W-1:0] write_line;
  logic                  write_grant;
  logic [ACC_LINE_W-1:0] forward_line;
  logic                  unwritten_any;

  scw_window u_window (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .push          (add_valid_q),
    .push_slot     (add_slot_q),
    .push_line     (add_result),
    .query_slot    ({read_set_q, read_way_q}),
    .held_select   (held_select),
    .held_any      (held_any),
    .lost_update   (lost_update),
    .full          (window_full),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_line    (write_line),
    .write_grant   (write_grant),
    .forward_select(add_from_window_q),
    .forward_line  (forward_line),
    .unwritten_any (unwritten_any)
  );

  // old value's source for the add stage, as the window will stand then
  logic                 read_sram;
  logic [1:0]           read_bank;
  logic [FWD_DEPTH-1:0] from_window;

  assign read_advance = read_valid_q && !window_full;
  assign read_sram = read_advance && !read_new_slot_q && !held_any;
  assign read_bank = read_sram ? (read_set_q[0] ? 2'b10 : 2'b01) : 2'b00;
  assign from_window = read_new_slot_q ? '0 : held_select;

  // the full-window stall covers every update that would leave unwritten, so none is lost here
  assert property (@(posedge core_clk) disable iff (core_rst) !(read_advance && !read_new_slot_q && lost_update));

  always_ff @(posedge core_clk) begin
    if (core_rst)
      add_valid_q <= 1'b0;
    else
      add_valid_q <= read_advance;
  end

  scw_clock_gate u_add_gate (
    .clk        (core_clk),
    .enable     (read_advance),
    .test_enable(scan_en),
    .gated_clk  (add_clk)
  );

  // the source selects are copied once a lane, so no select drives more than one lane of the old-value mux
  always_ff @(posedge add_clk) begin
    add_slot_q <= {read_set_q, read_way_q};
    add_psum_q <= read_psum_q;
    for (int lane = 0; lane < LANES; lane++) begin
      add_from_bank_q[lane] <= read_bank;
      add_from_window_q[lane] <= from_window;
    end
  end

  // accumulator banks, lanes 0-7 and 8-15 in two macros each. A drain read goes first, then the pipeline's read, then the write-back.
  logic [1:0]            drain_bank;
  logic [1:0]            write_bank;
  logic [1:0]            bank_enable;
  logic [SET_W-1:0]      write_row;
  logic [SET_W-1:0]      read_row;
  logic [SET_W-1:0]      drain_row;
  logic [ACC_LINE_W-1:0] bank_read_data [2];

  assign drain_bank = drain_req_valid ? (drain_req_set[0] ? 2'b10 : 2'b01) : 2'b00;
  assign write_row = {write_slot[SET_W:2], write_slot[0]};
  assign read_row = {read_set_q[SET_W-1:1], read_way_q};
  assign drain_row = {drain_req_set[SET_W-1:1], drain_req_way};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic             bank_write;
    logic [SET_W-1:0] bank_address;

    assign bank_write = write_bank[bank];
    assign bank_enable[bank] = drain_bank[bank] || read_bank[bank] || bank_write;

    always_comb begin
      if (drain_bank[bank])
        bank_address = drain_row;
      else if (read_bank[bank])
        bank_address = read_row;
      else
        bank_address = write_row;
    end

    scw_sram_64x256 u_low (
      .clk         (core_clk),
      .enable      (bank_enable[bank]),
      .write_enable(bank_write),
      .address     (bank_address),
      .write_data  (write_line[0 +: HALF_W]),
      .read_data   (bank_read_data[bank][0 +: HALF_W])
    );

    scw_sram_64x256 u_high (
      .clk         (core_clk),
      .enable      (bank_enable[bank]),
      .write_enable(bank_write),
      .address     (bank_address),
      .write_data  (write_line[HALF_W +: HALF_W]),
      .read_data   (bank_read_data[bank][HALF_W +: HALF_W])
    );
  end

  // write-back waits while a read uses its bank
  logic write_bank_busy;

  assign write_bank_busy = write_slot[1] ? (drain_bank[1] || read_bank[1]) : (drain_bank[0] || read_bank[0]);
  assign write_grant = !write_bank_busy;
  assign write_bank = (write_valid && write_grant) ? (write_slot[1] ? 2'b10 : 2'b01) : 2'b00;

  assign bank0_read_data = bank_read_data[0];
  assign bank1_read_data = bank_read_data[1];

  // add stage: a narrow select after the sram output, then sixteen saturating adds
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ACC_W-1:0] bank0_value;
    logic [ACC_W-1:0] bank1_value;
    logic [ACC_W-1:0] old_value;

    assign bank0_value = {ACC_W{add_from_bank_q[lane][0]}} & bank_read_data[0][lane*ACC_W +: ACC_W];
    assign bank1_value = {ACC_W{add_from_bank_q[lane][1]}} & bank_read_data[1][lane*ACC_W +: ACC_W];
    assign old_value = bank0_value | bank1_value | forward_line[lane*ACC_W +: ACC_W];

    scw_sat_add u_add (
      .old_value  (old_value),
      .partial_sum(add_psum_q[lane*PSUM_W +: PSUM_W]),
      .new_value  (add_result[lane*ACC_W +: ACC_W])
    );
  end

  assign occupied = read_valid_q || add_valid_q || unwritten_any;

endmodule
