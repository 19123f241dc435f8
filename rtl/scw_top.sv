module scw_top
  import scw_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [4:0]             scan_in,
  output logic [4:0]             scan_out,

  input  logic                   contrib0_valid,
  output logic                   contrib0_ready,
  input  logic [KEY_W-1:0]       contrib0_key,
  input  logic [PSUM_LINE_W-1:0] contrib0_psum,
  input  logic                   contrib1_valid,
  output logic                   contrib1_ready,
  input  logic [KEY_W-1:0]       contrib1_key,
  input  logic [PSUM_LINE_W-1:0] contrib1_psum,

  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [39:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic                   axi_awuser,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [ACC_LINE_W-1:0]  axi_wdata,
  output logic                   axi_wlast,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [1:0]             axi_bresp,

  input  logic                   seq_done_valid,
  output logic                   seq_done_ready,
  output logic                   seq_flush_done,
  output logic                   seq_idle,

  input  logic                   ahb_hsel,
  input  logic                   ahb_hready,
  input  logic                   ahb_hwrite,
  input  logic [7:0]             ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata
);

  localparam int CONTRIB_W = KEY_W + PSUM_LINE_W;

  // reset synchronizers, two in each domain
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;
  logic core_rst_n_in_fabric;
  logic fabric_rst_n_in_core;

  scw_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  scw_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n_async(fabric_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (fabric_rst_n_sync)
  );

  scw_reset_sync u_core_reset_to_fabric (
    .clk        (fabric_clk),
    .rst_n_async(core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n_in_fabric)
  );

  scw_reset_sync u_fabric_reset_to_core (
    .clk        (core_clk),
    .rst_n_async(fabric_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (fabric_rst_n_in_core)
  );

  // one reset register per slice, placed on the spine beside it
  // Each is cleared by the reset pin itself, because a slice whose reset waited for a clock edge
  // would spend the first edge after power-up with an undefined reset.
  logic [NUM_SLICES-1:0] slice_reset;
  logic                  core_reset;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice_reset
    scw_slice_reset u_reset (
      .clk        (core_clk),
      .rst_n_async(core_rst_n),
      .rst_n_sync (core_rst_n_sync),
      .scan_mode  (scan_mode),
      .reset      (slice_reset[k])
    );
  end

  assign core_reset = !core_rst_n_sync;

  // contribution ports
  logic                 flush_active_next;
  logic                 skid0_valid;
  logic                 skid1_valid;
  logic                 skid0_occupied;
  logic                 skid1_occupied;
  logic [CONTRIB_W-1:0] skid0_data;
  logic [CONTRIB_W-1:0] skid1_data;
  logic                 port0_send;
  logic                 port1_send;
  logic                 contrib0_ready_q;
  logic                 contrib1_ready_q;
  logic [1:0]           contrib_accepted;

  scw_skid #(.WIDTH(CONTRIB_W)) u_skid0 (
    .core_clk (core_clk),
    .core_rst (core_reset),
    .in_enable(!flush_active_next),
    .in_valid (contrib0_valid),
    .in_ready (contrib0_ready_q),
    .in_data  ({contrib0_key, contrib0_psum}),
    .out_valid(skid0_valid),
    .out_ready(port0_send),
    .out_data (skid0_data),
    .occupied (skid0_occupied)
  );

  scw_skid #(.WIDTH(CONTRIB_W)) u_skid1 (
    .core_clk (core_clk),
    .core_rst (core_reset),
    .in_enable(!flush_active_next),
    .in_valid (contrib1_valid),
    .in_ready (contrib1_ready_q),
    .in_data  ({contrib1_key, contrib1_psum}),
    .out_valid(skid1_valid),
    .out_ready(port1_send),
    .out_data (skid1_data),
    .occupied (skid1_occupied)
  );

  assign contrib0_ready = contrib0_ready_q && core_rst_n_sync;
  assign contrib1_ready = contrib1_ready_q && core_rst_n_sync;
  assign contrib_accepted = {contrib1_valid && contrib1_ready, contrib0_valid && contrib0_ready};

  // router
  logic [NUM_SLICES-1:0] lane0_target;
  logic [NUM_SLICES-1:0] lane1_target;
  logic [NUM_SLICES-1:0] credit_return;
  logic                  credits_full;
  logic                  transit_busy;

  scw_router u_router (
    .core_clk     (core_clk),
    .core_rst     (core_reset),
    .port0_valid  (skid0_valid),
    .port0_key    (skid0_data[CONTRIB_W-1 -: KEY_W]),
    .port1_valid  (skid1_valid),
    .port1_key    (skid1_data[CONTRIB_W-1 -: KEY_W]),
    .port0_send   (port0_send),
    .port1_send   (port1_send),
    .lane0_target (lane0_target),
    .lane1_target (lane1_target),
    .credit_return(credit_return),
    .credits_full (credits_full),
    .transit_busy (transit_busy)
  );

  // slice chain, index 0 at the west edge of u_slice0 and NUM_SLICES at the east edge of u_slice3
  logic [NUM_SLICES-1:0]  chain_lane0_target [NUM_SLICES+1];
  logic [KEY_W-1:0]       chain_lane0_key [NUM_SLICES+1];
  logic [PSUM_LINE_W-1:0] chain_lane0_psum [NUM_SLICES+1];
  logic [NUM_SLICES-1:0]  chain_lane1_target [NUM_SLICES+1];
  logic [KEY_W-1:0]       chain_lane1_key [NUM_SLICES+1];
  logic [PSUM_LINE_W-1:0] chain_lane1_psum [NUM_SLICES+1];
  logic [NUM_SLICES-1:0]  chain_credit [NUM_SLICES+1];
  logic                   chain_busy [NUM_SLICES+1];
  logic                   chain_spill_hold [NUM_SLICES+1];
  logic [NUM_SLICES-1:0]  chain_req_target [NUM_SLICES+1];
  logic [SET_W-1:0]       chain_req_set [NUM_SLICES+1];
  logic                   chain_req_way [NUM_SLICES+1];
  logic                   chain_drain_valid [NUM_SLICES+1];
  logic                   chain_drain_spill [NUM_SLICES+1];
  logic                   chain_drain_hit [NUM_SLICES+1];
  logic [NUM_SLICES-1:0]  chain_drain_origin [NUM_SLICES+1];
  logic [TAG_W-1:0]       chain_drain_tag [NUM_SLICES+1];
  logic [SET_W-1:0]       chain_drain_set [NUM_SLICES+1];
  logic [ACC_LINE_W-1:0]  chain_drain_line [NUM_SLICES+1];
  logic [SCAN_CHAINS-1:0] chain_scan [NUM_SLICES+1];
  logic [SCAN_CHAINS-1:0] chain_scan_return [NUM_SLICES+1];

  assign chain_lane0_target[0] = lane0_target;
  assign chain_lane0_key[0] = skid0_data[CONTRIB_W-1 -: KEY_W];
  assign chain_lane0_psum[0] = skid0_data[PSUM_LINE_W-1:0];
  assign chain_lane1_target[0] = lane1_target;
  assign chain_lane1_key[0] = skid1_data[CONTRIB_W-1 -: KEY_W];
  assign chain_lane1_psum[0] = skid1_data[PSUM_LINE_W-1:0];
  assign credit_return = chain_credit[0];
  assign chain_scan[0] = scan_in[SCAN_CHAINS-1:0];

  // east end of u_slice3
  assign chain_credit[NUM_SLICES] = '0;
  assign chain_busy[NUM_SLICES] = 1'b0;
  assign chain_drain_valid[NUM_SLICES] = 1'b0;
  assign chain_drain_spill[NUM_SLICES] = 1'b0;
  assign chain_drain_hit[NUM_SLICES] = 1'b0;
  assign chain_drain_origin[NUM_SLICES] = '0;
  assign chain_drain_tag[NUM_SLICES] = '0;
  assign chain_drain_set[NUM_SLICES] = '0;
  assign chain_drain_line[NUM_SLICES] = '0;
  assign chain_scan_return[NUM_SLICES] = chain_scan[NUM_SLICES];

  scw_slice u_slice0 (
    .core_clk             (core_clk),
    .core_rst             (slice_reset[0]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .west_scan_in         (chain_scan[0]),
    .east_scan_out        (chain_scan[1]),
    .east_scan_ret_in     (chain_scan_return[1]),
    .west_scan_ret_out    (chain_scan_return[0]),
    .west_lane0_target    (chain_lane0_target[0]),
    .west_lane0_key       (chain_lane0_key[0]),
    .west_lane0_psum      (chain_lane0_psum[0]),
    .west_lane1_target    (chain_lane1_target[0]),
    .west_lane1_key       (chain_lane1_key[0]),
    .west_lane1_psum      (chain_lane1_psum[0]),
    .east_lane0_target    (chain_lane0_target[1]),
    .east_lane0_key       (chain_lane0_key[1]),
    .east_lane0_psum      (chain_lane0_psum[1]),
    .east_lane1_target    (chain_lane1_target[1]),
    .east_lane1_key       (chain_lane1_key[1]),
    .east_lane1_psum      (chain_lane1_psum[1]),
    .east_credit          (chain_credit[1]),
    .west_credit          (chain_credit[0]),
    .east_busy            (chain_busy[1]),
    .west_busy            (chain_busy[0]),
    .west_spill_hold      (chain_spill_hold[0]),
    .east_spill_hold      (chain_spill_hold[1]),
    .west_drain_req_target(chain_req_target[0]),
    .west_drain_req_set   (chain_req_set[0]),
    .west_drain_req_way   (chain_req_way[0]),
    .east_drain_req_target(chain_req_target[1]),
    .east_drain_req_set   (chain_req_set[1]),
    .east_drain_req_way   (chain_req_way[1]),
    .east_drain_valid     (chain_drain_valid[1]),
    .east_drain_spill     (chain_drain_spill[1]),
    .east_drain_hit       (chain_drain_hit[1]),
    .east_drain_origin    (chain_drain_origin[1]),
    .east_drain_tag       (chain_drain_tag[1]),
    .east_drain_set       (chain_drain_set[1]),
    .east_drain_line      (chain_drain_line[1]),
    .west_drain_valid     (chain_drain_valid[0]),
    .west_drain_spill     (chain_drain_spill[0]),
    .west_drain_hit       (chain_drain_hit[0]),
    .west_drain_origin    (chain_drain_origin[0]),
    .west_drain_tag       (chain_drain_tag[0]),
    .west_drain_set       (chain_drain_set[0]),
    .west_drain_line      (chain_drain_line[0])
  );

  scw_slice u_slice1 (
    .core_clk             (core_clk),
    .core_rst             (slice_reset[1]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .west_scan_in         (chain_scan[1]),
    .east_scan_out        (chain_scan[2]),
    .east_scan_ret_in     (chain_scan_return[2]),
    .west_scan_ret_out    (chain_scan_return[1]),
    .west_lane0_target    (chain_lane0_target[1]),
    .west_lane0_key       (chain_lane0_key[1]),
    .west_lane0_psum      (chain_lane0_psum[1]),
    .west_lane1_target    (chain_lane1_target[1]),
    .west_lane1_key       (chain_lane1_key[1]),
    .west_lane1_psum      (chain_lane1_psum[1]),
    .east_lane0_target    (chain_lane0_target[2]),
    .east_lane0_key       (chain_lane0_key[2]),
    .east_lane0_psum      (chain_lane0_psum[2]),
    .east_lane1_target    (chain_lane1_target[2]),
    .east_lane1_key       (chain_lane1_key[2]),
    .east_lane1_psum      (chain_lane1_psum[2]),
    .east_credit          (chain_credit[2]),
    .west_credit          (chain_credit[1]),
    .east_busy            (chain_busy[2]),
    .west_busy            (chain_busy[1]),
    .west_spill_hold      (chain_spill_hold[1]),
    .east_spill_hold      (chain_spill_hold[2]),
    .west_drain_req_target(chain_req_target[1]),
    .west_drain_req_set   (chain_req_set[1]),
    .west_drain_req_way   (chain_req_way[1]),
    .east_drain_req_target(chain_req_target[2]),
    .east_drain_req_set   (chain_req_set[2]),
    .east_drain_req_way   (chain_req_way[2]),
    .east_drain_valid     (chain_drain_valid[2]),
    .east_drain_spill     (chain_drain_spill[2]),
    .east_drain_hit       (chain_drain_hit[2]),
    .east_drain_origin    (chain_drain_origin[2]),
    .east_drain_tag       (chain_drain_tag[2]),
    .east_drain_set       (chain_drain_set[2]),
    .east_drain_line      (chain_drain_line[2]),
    .west_drain_valid     (chain_drain_valid[1]),
    .west_drain_spill     (chain_drain_spill[1]),
    .west_drain_hit       (chain_drain_hit[1]),
    .west_drain_origin    (chain_drain_origin[1]),
    .west_drain_tag       (chain_drain_tag[1]),
    .west_drain_set       (chain_drain_set[1]),
    .west_drain_line      (chain_drain_line[1])
  );

  scw_slice u_slice2 (
    .core_clk             (core_clk),
    .core_rst             (slice_reset[2]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .west_scan_in         (chain_scan[2]),
    .east_scan_out        (chain_scan[3]),
    .east_scan_ret_in     (chain_scan_return[3]),
    .west_scan_ret_out    (chain_scan_return[2]),
    .west_lane0_target    (chain_lane0_target[2]),
    .west_lane0_key       (chain_lane0_key[2]),
    .west_lane0_psum      (chain_lane0_psum[2]),
    .west_lane1_target    (chain_lane1_target[2]),
    .west_lane1_key       (chain_lane1_key[2]),
    .west_lane1_psum      (chain_lane1_psum[2]),
    .east_lane0_target    (chain_lane0_target[3]),
    .east_lane0_key       (chain_lane0_key[3]),
    .east_lane0_psum      (chain_lane0_psum[3]),
    .east_lane1_target    (chain_lane1_target[3]),
    .east_lane1_key       (chain_lane1_key[3]),
    .east_lane1_psum      (chain_lane1_psum[3]),
    .east_credit          (chain_credit[3]),
    .west_credit          (chain_credit[2]),
    .east_busy            (chain_busy[3]),
    .west_busy            (chain_busy[2]),
    .west_spill_hold      (chain_spill_hold[2]),
    .east_spill_hold      (chain_spill_hold[3]),
    .west_drain_req_target(chain_req_target[2]),
    .west_drain_req_set   (chain_req_set[2]),
    .west_drain_req_way   (chain_req_way[2]),
    .east_drain_req_target(chain_req_target[3]),
    .east_drain_req_set   (chain_req_set[3]),
    .east_drain_req_way   (chain_req_way[3]),
    .east_drain_valid     (chain_drain_valid[3]),
    .east_drain_spill     (chain_drain_spill[3]),
    .east_drain_hit       (chain_drain_hit[3]),
    .east_drain_origin    (chain_drain_origin[3]),
    .east_drain_tag       (chain_drain_tag[3]),
    .east_drain_set       (chain_drain_set[3]),
    .east_drain_line      (chain_drain_line[3]),
    .west_drain_valid     (chain_drain_valid[2]),
    .west_drain_spill     (chain_drain_spill[2]),
    .west_drain_hit       (chain_drain_hit[2]),
    .west_drain_origin    (chain_drain_origin[2]),
    .west_drain_tag       (chain_drain_tag[2]),
    .west_drain_set       (chain_drain_set[2]),
    .west_drain_line      (chain_drain_line[2])
  );

  scw_slice u_slice3 (
    .core_clk             (core_clk),
    .core_rst             (slice_reset[3]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .west_scan_in         (chain_scan[3]),
    .east_scan_out        (chain_scan[4]),
    .east_scan_ret_in     (chain_scan_return[4]),
    .west_scan_ret_out    (chain_scan_return[3]),
    .west_lane0_target    (chain_lane0_target[3]),
    .west_lane0_key       (chain_lane0_key[3]),
    .west_lane0_psum      (chain_lane0_psum[3]),
    .west_lane1_target    (chain_lane1_target[3]),
    .west_lane1_key       (chain_lane1_key[3]),
    .west_lane1_psum      (chain_lane1_psum[3]),
    .east_lane0_target    (chain_lane0_target[4]),
    .east_lane0_key       (chain_lane0_key[4]),
    .east_lane0_psum      (chain_lane0_psum[4]),
    .east_lane1_target    (chain_lane1_target[4]),
    .east_lane1_key       (chain_lane1_key[4]),
    .east_lane1_psum      (chain_lane1_psum[4]),
    .east_credit          (chain_credit[4]),
    .west_credit          (chain_credit[3]),
    .east_busy            (chain_busy[4]),
    .west_busy            (chain_busy[3]),
    .west_spill_hold      (chain_spill_hold[3]),
    .east_spill_hold      (chain_spill_hold[4]),
    .west_drain_req_target(chain_req_target[3]),
    .west_drain_req_set   (chain_req_set[3]),
    .west_drain_req_way   (chain_req_way[3]),
    .east_drain_req_target(chain_req_target[4]),
    .east_drain_req_set   (chain_req_set[4]),
    .east_drain_req_way   (chain_req_way[4]),
    .east_drain_valid     (chain_drain_valid[4]),
    .east_drain_spill     (chain_drain_spill[4]),
    .east_drain_hit       (chain_drain_hit[4]),
    .east_drain_origin    (chain_drain_origin[4]),
    .east_drain_tag       (chain_drain_tag[4]),
    .east_drain_set       (chain_drain_set[4]),
    .east_drain_line      (chain_drain_line[4]),
    .west_drain_valid     (chain_drain_valid[3]),
    .west_drain_spill     (chain_drain_spill[3]),
    .west_drain_hit       (chain_drain_hit[3]),
    .west_drain_origin    (chain_drain_origin[3]),
    .west_drain_tag       (chain_drain_tag[3]),
    .west_drain_set       (chain_drain_set[3]),
    .west_drain_line      (chain_drain_line[3])
  );

  // the chains are stitched in the layout, so the rtl ties the scan outputs low
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_chain_ends;
  assign unused_chain_ends = scan_in[4] ^ (^chain_scan_return[0]) ^ (^chain_lane0_target[NUM_SLICES]) ^ (^chain_lane0_key[NUM_SLICES])
                           ^ (^chain_lane0_psum[NUM_SLICES]) ^ (^chain_lane1_target[NUM_SLICES]) ^ (^chain_lane1_key[NUM_SLICES])
                           ^ (^chain_lane1_psum[NUM_SLICES]) ^ chain_spill_hold[NUM_SLICES] ^ (^chain_req_target[NUM_SLICES])
                           ^ (^chain_req_set[NUM_SLICES]) ^ chain_req_way[NUM_SLICES];
  /* verilator lint_on UNUSEDSIGNAL */

  // sequencer port
  logic flush_complete;
  logic flush_start;
  logic flush_active;
  logic tile_active;
  logic spill_busy;
  logic top_busy;
  logic pipeline_quiet;

  assign top_busy = skid0_occupied || skid1_occupied || (|contrib_accepted) || transit_busy || spill_busy;
  assign pipeline_quiet = !top_busy && !chain_busy[0] && credits_full;

  scw_seq_port u_seq_port (
    .core_clk         (core_clk),
    .core_rst         (core_reset),
    .core_rst_n_sync  (core_rst_n_sync),
    .seq_done_valid   (seq_done_valid),
    .seq_done_ready   (seq_done_ready),
    .seq_flush_done   (seq_flush_done),
    .seq_idle         (seq_idle),
    .contrib_accept   (|contrib_accepted),
    .flush_complete   (flush_complete),
    .slice_busy       (chain_busy[0]),
    .top_busy         (top_busy),
    .flush_start      (flush_start),
    .flush_active     (flush_active),
    .flush_active_next(flush_active_next),
    .tile_active      (tile_active)
  );

  // flush and AXI writer
  logic [33:0]           tile_base;
  logic [KEY_W-1:0]      tile_origin;
  logic [25:0]           tile_y_stride;
  logic [25:0]           tile_z_stride;
  logic                  aw_push;
  logic [33:0]           aw_line;
  logic [1:0]            aw_len;
  logic                  aw_spill;
  logic                  aw_room;
  logic                  w_push;
  logic [ACC_LINE_W-1:0] w_data;
  logic                  w_last;
  logic                  w_spill;
  logic                  w_room;
  logic                  writer_idle;
  logic                  line_written;
  logic                  spill_written;
  logic                  axi_error;

  scw_flush u_flush (
    .core_clk        (core_clk),
    .core_rst        (core_reset),
    .scan_en         (scan_en),
    .flush_start     (flush_start),
    .pipeline_quiet  (pipeline_quiet),
    .flush_complete  (flush_complete),
    .spill_busy      (spill_busy),
    .tile_base       (tile_base),
    .tile_origin     (tile_origin),
    .tile_y_stride   (tile_y_stride),
    .tile_z_stride   (tile_z_stride),
    .drain_req_target(chain_req_target[0]),
    .drain_req_set   (chain_req_set[0]),
    .drain_req_way   (chain_req_way[0]),
    .spill_hold      (chain_spill_hold[0]),
    .drain_valid     (chain_drain_valid[0]),
    .drain_spill     (chain_drain_spill[0]),
    .drain_hit       (chain_drain_hit[0]),
    .drain_origin    (chain_drain_origin[0]),
    .drain_tag       (chain_drain_tag[0]),
    .drain_set       (chain_drain_set[0]),
    .drain_line      (chain_drain_line[0]),
    .aw_push         (aw_push),
    .aw_line         (aw_line),
    .aw_len          (aw_len),
    .aw_spill        (aw_spill),
    .aw_room         (aw_room),
    .w_push          (w_push),
    .w_data          (w_data),
    .w_last          (w_last),
    .w_spill         (w_spill),
    .w_room          (w_room),
    .writer_idle     (writer_idle),
    .spill_written   (spill_written)
  );

  scw_axi_writer u_axi_writer (
    .core_clk       (core_clk),
    .core_rst       (core_reset),
    .core_rst_n_sync(core_rst_n_sync),
    .aw_push        (aw_push),
    .aw_line        (aw_line),
    .aw_len         (aw_len),
    .aw_spill       (aw_spill),
    .aw_room        (aw_room),
    .w_push         (w_push),
    .w_data         (w_data),
    .w_last         (w_last),
    .w_spill        (w_spill),
    .w_room         (w_room),
    .writer_idle    (writer_idle),
    .line_written   (line_written),
    .spill_written  (spill_written),
    .axi_error      (axi_error),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awuser     (axi_awuser),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp)
  );

  // configuration crossing, both ends cleared by either reset
  logic        fabric_rst;
  logic        core_down;
  logic        core_available;
  logic        crossing_fabric_rst;
  logic        crossing_core_rst;
  logic        request_start;
  logic        request_write;
  logic [3:0]  request_index;
  logic [31:0] request_wdata;
  logic        request_idle;
  logic        request_done;
  logic [31:0] response_rdata;
  logic        access;
  logic        access_write;
  logic [3:0]  access_index;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  assign fabric_rst = !fabric_rst_n_sync;
  assign crossing_fabric_rst = fabric_rst || !core_rst_n_in_fabric;
  assign core_down = !core_rst_n_in_fabric || !core_available;
  assign crossing_core_rst = core_reset || !fabric_rst_n_in_core;

  scw_ahb_slave u_ahb_slave (
    .fabric_clk    (fabric_clk),
    .fabric_rst    (fabric_rst),
    .core_down     (core_down),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hready),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .request_start (request_start),
    .request_write (request_write),
    .request_index (request_index),
    .request_wdata (request_wdata),
    .request_idle  (request_idle),
    .request_done  (request_done),
    .response_rdata(response_rdata)
  );

  scw_cfg_crossing u_crossing (
    .fabric_clk    (fabric_clk),
    .fabric_end_rst(crossing_fabric_rst),
    .core_clk      (core_clk),
    .core_end_rst  (crossing_core_rst),
    .request_start (request_start),
    .request_write (request_write),
    .request_index (request_index),
    .request_wdata (request_wdata),
    .request_idle  (request_idle),
    .request_done  (request_done),
    .response_rdata(response_rdata),
    .core_available(core_available),
    .access        (access),
    .access_write  (access_write),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  scw_core_regs u_core_regs (
    .core_clk        (core_clk),
    .core_rst        (core_reset),
    .access          (access),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .tile_active     (tile_active),
    .flush_active    (flush_active),
    .axi_error       (axi_error),
    .contrib_accepted(contrib_accepted),
    .line_written    (line_written),
    .spill_written   (spill_written),
    .tile_base       (tile_base),
    .tile_origin     (tile_origin),
    .tile_y_stride   (tile_y_stride),
    .tile_z_stride   (tile_z_stride)
  );

endmodule
