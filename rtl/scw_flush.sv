module scw_flush
  import scw_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  scan_en,

  input  logic                  flush_start,
  input  logic                  pipeline_quiet,
  output logic                  flush_complete,
  output logic                  spill_busy,

  input  logic [33:0]           tile_base,
  input  logic [KEY_W-1:0]      tile_origin,
  input  logic [25:0]           tile_y_stride,
  input  logic [25:0]           tile_z_stride,

  output logic [NUM_SLICES-1:0] drain_req_target,
  output logic [SET_W-1:0]      drain_req_set,
  output logic                  drain_req_way,
  output logic                  spill_hold,

  input  logic                  drain_valid,
  input  logic                  drain_spill,
  input  logic                  drain_hit,
  input  logic [NUM_SLICES-1:0] drain_origin,
  input  logic [TAG_W-1:0]      drain_tag,
  input  logic [SET_W-1:0]      drain_set,
  input  logic [ACC_LINE_W-1:0] drain_line,

  output logic                  aw_push,
  output logic [33:0]           aw_line,
  output logic [1:0]            aw_len,
  output logic                  aw_spill,
  input  logic                  aw_room,
  output logic                  w_push,
  output logic [ACC_LINE_W-1:0] w_data,
  output logic                  w_last,
  output logic                  w_spill,
  input  logic                  w_room,
  input  logic                  writer_idle,
  input  logic                  spill_written
);

  localparam int STAGE_LINES = 64;
  localparam int REQUESTS = NUM_SLICES * SETS * WAYS;
  localparam int REQUEST_W = $clog2(REQUESTS);
  localparam int OUTSTANDING_LIMIT = 16;

  // sequence
  typedef enum logic [1:0] {
    IDLE,
    BARRIER,
    DRAIN,
    FINISH
  } state_t;

  state_t                 state;
  logic [2:0]             quiet_count;
  logic [REQUEST_W-1:0]   request_index;
  logic [4:0]             requests_out;
  logic                   request_issue;
  logic                   response_arrival;
  logic                   lines_empty;
  logic [6:0]             staged_count;
  logic                   read_pending;

  assign response_arrival = drain_valid && !drain_spill;
  assign request_issue = (state == DRAIN) && (staged_count == '0) && (requests_out != 5'(OUTSTANDING_LIMIT));

  // the barrier waits for the busy chain to stay low across its hops
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
      quiet_count <= '0;
      request_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          quiet_count <= '0;
          request_index <= '0;
          if (flush_start)
            state <= BARRIER;
        end
        BARRIER: begin
          if (!pipeline_quiet)
            quiet_count <= '0;
          else if (quiet_count == 3'(NUM_SLICES - 1))
            state <= DRAIN;
          else
            quiet_count <= quiet_count + 1'b1;
        end
        DRAIN: begin
          if (request_issue) begin
            request_index <= request_index + 1'b1;
            if (request_index == REQUEST_W'(REQUESTS - 1))
              state <= FINISH;
          end
        end
        FINISH: begin
          if (flush_complete)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // every request yields exactly one chain entry, hit or not
  always_ff @(posedge core_clk) begin
    if (core_rst)
      requests_out <= '0;
    else if (request_issue && !response_arrival)
      requests_out <= requests_out + 1'b1;
    else if (response_arrival && !request_issue)
      requests_out <= requests_out - 1'b1;
  end

  assign flush_complete = (state == FINISH) && (requests_out == '0) && lines_empty && writer_idle;

  // drain requests, slice by slice, set by set, way by way
  logic [NUM_SLICES-1:0] request_target_q;
  logic [SET_W-1:0]      request_set_q;
  logic                  request_way_q;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      request_target_q <= '0;
    else if (request_issue)
      request_target_q <= NUM_SLICES'(1) << request_index[REQUEST_W-1 -: 2];
    else
      request_target_q <= '0;
  end

  always_ff @(posedge core_clk) begin
    request_set_q <= request_index[SET_W:1];
    request_way_q <= request_index[0];
  end

  assign drain_req_target = request_target_q;
  assign drain_req_set = request_set_q;
  assign drain_req_way = request_way_q;

  // address stage 1: key and offsets from the tile origin
  logic [KEY_W-1:0] hashed;
  logic [KEY_W-1:0] key;
  logic [1:0]       origin_slice;
  logic             entry_valid;

  always_comb begin
    origin_slice = '0;
    for (int j = 0; j < NUM_SLICES; j++) begin
      if (drain_origin[j])
        origin_slice = 2'(j);
    end
  end

  assign hashed = {drain_tag, drain_set, origin_slice};
  assign key = unhash_key(hashed);
  assign entry_valid = drain_valid && drain_hit;

  logic                  offset_valid_q;
  logic                  offset_spill_q;
  logic [11:0]           offset_x_q;
  logic [11:0]           offset_y_q;
  logic [7:0]            offset_z_q;
  logic [ACC_LINE_W-1:0] offset_line_q;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      offset_valid_q <= 1'b0;
    else
      offset_valid_q <= entry_valid;
  end

  logic offset_clk;

  scw_clock_gate u_offset_gate (
    .clk        (core_clk),
    .enable     (entry_valid),
    .test_enable(scan_en),
    .gated_clk  (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_spill_q <= drain_spill;
    offset_x_q <= key[11:0] - tile_origin[11:0];
    offset_y_q <= key[23:12] - tile_origin[23:12];
    offset_z_q <= key[31:24] - tile_origin[31:24];
    offset_line_q <= drain_line;
  end

  // address stage 2: row and plane products, each split in two halves to shorten the multiplier
  logic                  product_valid_q;
  logic                  product_spill_q;
  logic [11:0]           product_x_q;
  logic [31:0]           product_y_low_q;
  logic [27:0]           product_y_high_q;
  logic [29:0]           product_z_low_q;
  logic [29:0]           product_z_high_q;
  logic [ACC_LINE_W-1:0] product_line_q;
  logic                  product_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      product_valid_q <= 1'b0;
    else
      product_valid_q <= offset_valid_q;
  end

  scw_clock_gate u_product_gate (
    .clk        (core_clk),
    .enable     (offset_valid_q),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_spill_q <= offset_spill_q;
    product_x_q <= offset_x_q;
    product_y_low_q <= offset_y_q[5:0] * tile_y_stride;
    product_y_high_q <= 28'(offset_y_q[11:6] * tile_y_stride);
    product_z_low_q <= offset_z_q[3:0] * tile_z_stride;
    product_z_high_q <= offset_z_q[7:4] * tile_z_stride;
    product_line_q <= offset_line_q;
  end

  // address stage 3: dense line address, modulo 2^34
  logic                  line_valid_q;
  logic                  line_spill_q;
  logic [33:0]           line_address_q;
  logic [ACC_LINE_W-1:0] line_data_q;
  logic                  line_clk;
  logic [33:0]           line_address;

  assign line_address = tile_base + 34'(product_x_q) + 34'(product_y_low_q) + {product_y_high_q, 6'b0}
                      + 34'(product_z_low_q) + {product_z_high_q, 4'b0};

  always_ff @(posedge core_clk) begin
    if (core_rst)
      line_valid_q <= 1'b0;
    else
      line_valid_q <= product_valid_q;
  end

  scw_clock_gate u_line_gate (
    .clk        (core_clk),
    .enable     (product_valid_q),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_spill_q <= product_spill_q;
    line_address_q <= line_address;
    line_data_q <= product_line_q;
  end

  // a staged line continues the burst of the line before it when its address is the next one in the same 4 KB page
  logic        previous_valid_q;
  logic        previous_spill_q;
  logic [33:0] previous_address_q;
  logic        continues;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      previous_valid_q <= 1'b0;
    else if (line_valid_q)
      previous_valid_q <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (line_valid_q) begin
      previous_spill_q <= line_spill_q;
      previous_address_q <= line_address_q;
    end
  end

  assign continues = previous_valid_q && (line_address_q == previous_address_q + 1'b1) && (line_spill_q == previous_spill_q) && (line_address_q[5:0] != '0);

  // cut-through or staging
  logic       cut_through;
  logic       stage_write;
  logic       commit;
  logic       read_issue;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic [6:0] staged_count_next;
  logic [1:0] burst_left;
  logic       burst_start;
  logic [1:0] burst_len;

  assign cut_through = line_valid_q && (staged_count == '0) && aw_room && w_room;
  assign stage_write = line_valid_q && !cut_through;

  // staged line addresses, in flops
  logic [33:0] staged_address [STAGE_LINES];
  logic        staged_spill [STAGE_LINES];
  logic        staged_continues [STAGE_LINES];

  for (genvar i = 0; i < STAGE_LINES; i++) begin : g_stage
    logic        entry_write;
    logic        entry_clk;
    logic [33:0] address_q;
    logic        spill_q;
    logic        continues_q;

    assign entry_write = stage_write && (write_pointer == 6'(i));

    scw_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_write),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_q <= line_address_q;
      spill_q <= line_spill_q;
      continues_q <= continues;
    end

    assign staged_address[i] = address_q;
    assign staged_spill[i] = spill_q;
    assign staged_continues[i] = continues_q;
  end

  // a read returns the head line in the next cycle, and the line is committed only if both queues have room
  // then, else it is read again. the room comes from registers, so the commit needs no port input
  assign burst_start = burst_left == '0;

  logic continue1;
  logic continue2;
  logic continue3;

  assign continue1 = staged_continues[read_pointer + 6'd1] && (staged_count > 7'd1);
  assign continue2 = continue1 && staged_continues[read_pointer + 6'd2] && (staged_count > 7'd2);
  assign continue3 = continue2 && staged_continues[read_pointer + 6'd3] && (staged_count > 7'd3);
  assign burst_len = continue3 ? 2'd3 : (continue2 ? 2'd2 : (continue1 ? 2'd1 : 2'd0));

  assign commit = read_pending && w_room && (aw_room || !burst_start);
  assign staged_count_next = staged_count + 7'(stage_write) - 7'(commit);
  assign read_pointer_next = read_pointer + 6'(commit);
  assign read_issue = !stage_write && (staged_count_next != '0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      staged_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      burst_left <= '0;
    end else begin
      staged_count <= staged_count_next;
      read_pointer <= read_pointer_next;
      read_pending <= read_issue;
      if (stage_write)
        write_pointer <= write_pointer + 1'b1;
      if (commit && burst_start)
        burst_left <= burst_len;
      else if (commit)
        burst_left <= burst_left - 1'b1;
    end
  end

  // staging SRAMs, low and high half line
  logic [ACC_LINE_W-1:0] staged_line;
  logic [5:0]            stage_address;

  assign stage_address = stage_write ? write_pointer : read_pointer_next;

  scw_sram_64x256 u_stage_low (
    .clk         (core_clk),
    .enable      (stage_write || read_issue),
    .write_enable(stage_write),
    .address     (stage_address),
    .write_data  (line_data_q[255:0]),
    .read_data   (staged_line[255:0])
  );

  scw_sram_64x256 u_stage_high (
    .clk         (core_clk),
    .enable      (stage_write || read_issue),
    .write_enable(stage_write),
    .address     (stage_address),
    .write_data  (line_data_q[511:256]),
    .read_data   (staged_line[511:256])
  );

  // to the writer
  assign aw_push = cut_through || (commit && burst_start);
  assign aw_line = cut_through ? line_address_q : staged_address[read_pointer];
  assign aw_len = cut_through ? 2'd0 : burst_len;
  assign aw_spill = cut_through ? line_spill_q : staged_spill[read_pointer];
  assign w_push = cut_through || commit;
  assign w_data = cut_through ? line_data_q : staged_line;
  assign w_last = cut_through || (burst_start ? (burst_len == '0) : (burst_left == 2'd1));
  assign w_spill = cut_through ? line_spill_q : staged_spill[read_pointer];

  // room for the spills already on the chain and those sent during the hold's own hops
  logic [2:0] lines_in_flight;
  logic [7:0] lines_held;

  assign lines_in_flight = 3'(offset_valid_q) + 3'(product_valid_q) + 3'(line_valid_q);
  assign lines_held = 8'(staged_count) + 8'(lines_in_flight);
  assign lines_empty = (lines_in_flight == '0) && (staged_count == '0) && !read_pending;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      spill_hold <= 1'b0;
    else
      spill_hold <= lines_held > 8'(STAGE_LINES - SPILL_HOLD_FREE);
  end

  // spill lines in the top, from the chain to their beat on W
  logic [7:0] spill_lines;
  logic       spill_arrival;

  assign spill_arrival = drain_valid && drain_spill;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      spill_lines <= '0;
    else if (spill_arrival && !spill_written)
      spill_lines <= spill_lines + 1'b1;
    else if (spill_written && !spill_arrival)
      spill_lines <= spill_lines - 1'b1;
  end

  assign spill_busy = spill_lines != '0;

endmodule
