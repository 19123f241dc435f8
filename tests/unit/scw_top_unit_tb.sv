`timescale 1ns/1ps

module scw_top_unit_tb;
  import scw_pkg::*;

  localparam real CORE_HALF = 0.4685;
  localparam real FABRIC_HALF = 1.25;
  localparam logic [39:0] BASE = 40'h01_2345_6000;
  localparam logic [31:0] ORIGIN = 32'h1002_0030;
  localparam logic [31:0] Z_STRIDE_VALUE = 32'h0010_0000;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(FABRIC_HALF) fabric_clk = !fabric_clk;

  logic                   contrib0_valid = 1'b0;
  logic                   contrib0_ready;
  logic [KEY_W-1:0]       contrib0_key = '0;
  logic [PSUM_LINE_W-1:0] contrib0_psum = '0;
  logic                   contrib1_valid = 1'b0;
  logic                   contrib1_ready;
  logic [KEY_W-1:0]       contrib1_key = '0;
  logic [PSUM_LINE_W-1:0] contrib1_psum = '0;
  logic                   axi_awvalid;
  logic                   axi_awready = 1'b0;
  logic [39:0]            axi_awaddr;
  logic [7:0]             axi_awlen;
  logic                   axi_awuser;
  logic                   axi_wvalid;
  logic                   axi_wready = 1'b0;
  logic [ACC_LINE_W-1:0]  axi_wdata;
  logic                   axi_wlast;
  logic                   axi_bvalid = 1'b0;
  logic                   axi_bready;
  logic [1:0]             axi_bresp = 2'b00;
  logic                   seq_done_valid = 1'b0;
  logic                   seq_done_ready;
  logic                   seq_flush_done;
  logic                   seq_idle;
  logic                   ahb_hsel = 1'b0;
  logic                   ahb_hready = 1'b1;
  logic                   ahb_hwrite = 1'b0;
  logic [7:0]             ahb_haddr = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic [2:0]             ahb_hsize = 3'b010;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic [4:0]             scan_out;

  scw_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (5'b0),
    .scan_out      (scan_out),
    .contrib0_valid(contrib0_valid),
    .contrib0_ready(contrib0_ready),
    .contrib0_key  (contrib0_key),
    .contrib0_psum (contrib0_psum),
    .contrib1_valid(contrib1_valid),
    .contrib1_ready(contrib1_ready),
    .contrib1_key  (contrib1_key),
    .contrib1_psum (contrib1_psum),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awuser    (axi_awuser),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .seq_done_valid(seq_done_valid),
    .seq_done_ready(seq_done_ready),
    .seq_flush_done(seq_flush_done),
    .seq_idle      (seq_idle),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hready),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  string test_name;
  int    errors = 0;
  int    stall_percent = 0;
  int    error_burst = -1;
  int    seed = 1;
  int    long_bursts = 0;
  logic [31:0] y_stride_value = 32'h0000_4000;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %s at %0t", text, $time);
  endtask

  // AHB master
  task automatic ahb_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        #0.1;
        ahb_hwdata = data;
      end
      @(posedge fabric_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    ahb_access(1'b1, address, data, 3'b010, rdata, error);
    if (error != expect_error)
      fail($sformatf("AHB write 0x%02h response %0d", address, error));
  endtask

  task automatic ahb_read_check(input logic [7:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    ahb_access(1'b0, address, 32'h0, 3'b010, rdata, error);
    if (error != expect_error)
      fail($sformatf("AHB read 0x%02h response %0d", address, error));
    else if (!error && rdata !== expected)
      fail($sformatf("AHB read 0x%02h gave %08h, expected %08h", address, rdata, expected));
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] rdata);
    logic error;
    ahb_access(1'b0, address, 32'h0, 3'b010, rdata, error);
    if (error)
      fail($sformatf("AHB read 0x%02h ERROR", address));
  endtask

  // reference
  logic [ACC_LINE_W-1:0] expected_line [logic [KEY_W-1:0]];
  int                    expected_spills = 0;
  logic [KEY_W-1:0]      port_key [2][$];
  logic [PSUM_LINE_W-1:0] port_psum [2][$];

  function automatic logic [KEY_W-1:0] key_for(input int slice, input int set, input int tag);
    return unhash_key({24'(tag), 6'(set), 2'(slice)});
  endfunction

  function automatic logic [39:0] address_for(input logic [KEY_W-1:0] key);
    logic [11:0] dx;
    logic [11:0] dy;
    logic [7:0]  dz;
    logic [33:0] line;
    dx = key[11:0] - ORIGIN[11:0];
    dy = key[23:12] - ORIGIN[23:12];
    dz = key[31:24] - ORIGIN[31:24];
    line = BASE[39:6] + 34'(dx) + 34'(dy) * 34'(y_stride_value[31:6]) + 34'(dz) * 34'(Z_STRIDE_VALUE[31:6]);
    return {line, 6'b0};
  endfunction

  function automatic logic [ACC_LINE_W-1:0] widen(input logic [PSUM_LINE_W-1:0] psum);
    logic [ACC_LINE_W-1:0] line;
    for (int lane = 0; lane < LANES; lane++)
      line[lane*ACC_W +: ACC_W] = {{(ACC_W-PSUM_W){psum[lane*PSUM_W+PSUM_W-1]}}, psum[lane*PSUM_W +: PSUM_W]};
    return line;
  endfunction

  function automatic logic [ACC_LINE_W-1:0] add_lines(input logic [ACC_LINE_W-1:0] a, input logic [ACC_LINE_W-1:0] b);
    logic [ACC_LINE_W-1:0] sum;
    for (int lane = 0; lane < LANES; lane++)
      sum[lane*ACC_W +: ACC_W] = a[lane*ACC_W +: ACC_W] + b[lane*ACC_W +: ACC_W];
    return sum;
  endfunction

  task automatic offer(input int port, input logic [KEY_W-1:0] key);
    logic [PSUM_LINE_W-1:0] psum;
    for (int lane = 0; lane < LANES; lane++)
      psum[lane*PSUM_W +: PSUM_W] = 24'($urandom_range(0, 24'hFFFFFF)) >>> 4;
    port_key[port].push_back(key);
    port_psum[port].push_back(psum);
    if (expected_line.exists(key))
      expected_line[key] = add_lines(expected_line[key], widen(psum));
    else
      expected_line[key] = widen(psum);
  endtask

  // contribution drivers
  int accepted = 0;

  always @(posedge core_clk) begin
    if (contrib0_valid && contrib0_ready) begin
      void'(port_key[0].pop_front());
      void'(port_psum[0].pop_front());
      accepted++;
    end
    if (contrib1_valid && contrib1_ready) begin
      void'(port_key[1].pop_front());
      void'(port_psum[1].pop_front());
      accepted++;
    end
    #0.1;
    contrib0_valid <= port_key[0].size() != 0;
    contrib1_valid <= port_key[1].size() != 0;
    if (port_key[0].size() != 0) begin
      contrib0_key <= port_key[0][0];
      contrib0_psum <= port_psum[0][0];
    end
    if (port_key[1].size() != 0) begin
      contrib1_key <= port_key[1][0];
      contrib1_psum <= port_psum[1][0];
    end
  end

  // AXI slave: bursts checked against awlen, 4 KB pages and wlast; one response per burst in order
  logic [39:0] burst_address [$];
  logic [7:0]  burst_len [$];
  logic        burst_user [$];
  int          response_due [$];
  int          beat = 0;
  logic [ACC_LINE_W-1:0] beat_data [$];
  logic        beat_last [$];
  int          bursts_seen = 0;
  int          full_lines = 0;
  int          spill_lines = 0;
  int          cycle = 0;
  logic [KEY_W-1:0] written [logic [39:0]];

  always @(posedge core_clk) begin
    cycle++;
    if (axi_awvalid && axi_awready) begin
      burst_address.push_back(axi_awaddr);
      burst_len.push_back(axi_awlen);
      burst_user.push_back(axi_awuser);
      if (axi_awlen != 0)
        long_bursts++;
      if (axi_awaddr[5:0] != 0 || axi_awlen > 3)
        fail($sformatf("AW %h len %0d", axi_awaddr, axi_awlen));
      if (int'(axi_awaddr[11:6]) + int'(axi_awlen) > 63)
        fail($sformatf("AW %h len %0d crosses 4 KB", axi_awaddr, axi_awlen));
    end
    if (axi_wvalid && axi_wready) begin
      beat_data.push_back(axi_wdata);
      beat_last.push_back(axi_wlast);
    end
    // W may run ahead of AW, so beats wait here for their burst
    while (burst_address.size() != 0 && beat_data.size() != 0) begin
      logic [39:0] address;
      address = burst_address[0] + 40'(beat * 64);
      if (beat_last[0] != (beat == int'(burst_len[0])))
        fail($sformatf("wlast %0d at beat %0d of len %0d", beat_last[0], beat, burst_len[0]));
      check_line(address, burst_user[0], beat_data[0]);
      if (beat == int'(burst_len[0])) begin
        void'(burst_address.pop_front());
        void'(burst_len.pop_front());
        void'(burst_user.pop_front());
        response_due.push_back(cycle + $urandom_range(1, 6));
        beat = 0;
      end else begin
        beat++;
      end
      void'(beat_data.pop_front());
      void'(beat_last.pop_front());
    end
    if (axi_bvalid && axi_bready) begin
      void'(response_due.pop_front());
      bursts_seen++;
    end
    #0.1;
    axi_awready <= ($urandom_range(0, 99) >= stall_percent);
    axi_wready <= ($urandom_range(0, 99) >= stall_percent);
    if (!(axi_bvalid && !axi_bready)) begin
      axi_bvalid <= response_due.size() != 0 && response_due[0] <= cycle;
      axi_bresp <= (bursts_seen == error_burst) ? 2'b10 : 2'b00;
    end
  end

  logic [39:0] address_of [logic [KEY_W-1:0]];

  // port 0's transfers, by cycle
  int port0_accepts [$];

  always @(posedge core_clk)
    if (contrib0_valid && contrib0_ready)
      port0_accepts.push_back(cycle);

  task automatic check_line(input logic [39:0] address, input logic user, input logic [ACC_LINE_W-1:0] data);
    logic found;
    found = 1'b0;
    foreach (address_of[key]) begin
      if (address_of[key] == address) begin
        found = 1'b1;
        if (user) begin
          spill_lines++;
        end else begin
          full_lines++;
          if (written.exists(address))
            fail($sformatf("second full line at %h", address));
          written[address] = key;
          if (data !== expected_line[key])
            fail($sformatf("line for key %h wrong", key));
        end
      end
    end
    if (!found)
      fail($sformatf("line at unexpected address %h", address));
  endtask

  // tile done and flush
  task automatic tile_done(output int flush_cycles);
    int start;
    while (port_key[0].size() != 0 || port_key[1].size() != 0) @(posedge core_clk);
    @(posedge core_clk);
    #0.1;
    seq_done_valid = 1'b1;
    @(posedge core_clk);
    while (!seq_done_ready) @(posedge core_clk);
    start = cycle;
    #0.1;
    seq_done_valid = 1'b0;
    if (contrib0_ready || contrib1_ready)
      fail("contribution ready after tile done");
    while (!seq_flush_done) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail("flush timeout");
        break;
      end
    end
    flush_cycles = cycle - start;
    @(posedge core_clk);
    if (seq_flush_done)
      fail("seq_flush_done longer than one cycle");
  endtask

  task automatic configure();
    ahb_write(8'h08, BASE[31:0], 1'b0);
    ahb_write(8'h0C, {24'b0, BASE[39:32]}, 1'b0);
    ahb_write(8'h10, ORIGIN, 1'b0);
    ahb_write(8'h14, y_stride_value, 1'b0);
    ahb_write(8'h18, Z_STRIDE_VALUE, 1'b0);
  endtask

  // tests
  task automatic run_traffic(input int keys, input int repeats, input int crowd, input logic rows);
    logic [KEY_W-1:0] key_list [$];
    int flush_cycles;
    logic [31:0] value;
    for (int i = 0; i < keys; i++) begin
      logic [KEY_W-1:0] key;
      // rows: one column of voxels, so with a one-line row stride the lines of a set pair are neighbours
      if (rows)
        key = {ORIGIN[31:24], ORIGIN[23:12] + 12'(i), ORIGIN[11:0]};
      else
        key = key_for(i % 4, (i / 4) % 64, 24'h1000 + i);
      key_list.push_back(key);
      address_of[key] = address_for(key);
    end
    for (int i = 0; i < crowd; i++) begin
      logic [KEY_W-1:0] key;
      key = key_for(1, 5, 24'h8000 + i);
      key_list.push_back(key);
      address_of[key] = address_for(key);
    end
    for (int r = 0; r < repeats; r++)
      foreach (key_list[i])
        offer((i + r) % 2, key_list[i]);
    wait (accepted == key_list.size() * repeats);
    tile_done(flush_cycles);
    $display("flush of %0d keys took %0d cycles", key_list.size(), flush_cycles);
    repeat (20) @(posedge core_clk);
    if (full_lines + spill_lines == 0)
      fail("no lines written");
    foreach (key_list[i])
      if (!written.exists(address_of[key_list[i]]) && crowd == 0)
        fail($sformatf("key %h never written", key_list[i]));
    ahb_read(8'h20, value);
    if (value != key_list.size() * repeats)
      fail($sformatf("CONTRIB_COUNT %0d", value));
    ahb_read(8'h28, value);
    if (value != full_lines)
      fail($sformatf("LINE_COUNT %0d, %0d seen", value, full_lines));
    ahb_read(8'h24, value);
    if (value != spill_lines)
      fail($sformatf("SPILL_COUNT %0d, %0d seen", value, spill_lines));
    if (crowd > 0 && spill_lines == 0)
      fail("crowded set gave no spill line");
  endtask

  // A tile ends while back-to-back reads of bank 0 hold u_slice0's write-backs. Sixteen slots lie in
  // the even sets 0 to 14 of u_slice0, more than the forwarding window holds, so every hit reads the
  // bank, and the hits run from set 14 down to set 0, whose lines the flush drains first. u_slice0 then
  // takes one contribution in two cycles, port 0 is held back by the credits, and the slice's queue is
  // full at the last transfer, two cycles before the tile-done. Every credit is back at the router
  // while the last updates still wait in the slice's window, so the flush must wait for the slice's
  // busy as well, or it reads those lines before their write-back.
  task automatic run_barrier();
    localparam int ROUNDS = 3;
    logic [KEY_W-1:0] slots [$];
    logic [KEY_W-1:0] at [logic [39:0]];
    int flush_cycles;
    int span;
    for (int set = 14; set >= 0; set -= 2)
      for (int way = 0; way < 2; way++) begin
        logic [KEY_W-1:0] key;
        key = key_for(0, set, 24'h2000 + 2 * set + way);
        slots.push_back(key);
        address_of[key] = address_for(key);
        if (at.exists(address_of[key]))
          fail($sformatf("keys %h and %h share the line at %h", at[address_of[key]], key, address_of[key]));
        at[address_of[key]] = key;
      end

    // new slots first, all written before the hits start
    foreach (slots[i])
      offer(0, slots[i]);
    wait (accepted == slots.size());
    repeat (40) @(posedge core_clk);

    // hits, back to back on port 0, then the tile-done
    port0_accepts.delete();
    for (int r = 0; r < ROUNDS; r++)
      foreach (slots[i])
        offer(0, slots[i]);
    wait (accepted == slots.size() * (ROUNDS + 1));
    tile_done(flush_cycles);
    $display("flush of %0d keys took %0d cycles", slots.size(), flush_cycles);

    // all 48 hits were taken on port 0. A cycle between two of its transfers is one in which u_slice0
    // had no credit, so eight transfers in twelve cycles or more show that the slice was short of
    // credits up to the tile-done
    span = port0_accepts[$] - port0_accepts[$ - 7] + 1;
    $display("%0d hits in %0d cycles, the last eight in %0d", port0_accepts.size(),
             port0_accepts[$] - port0_accepts[0] + 1, span);
    if (span < 12)
      fail($sformatf("port 0's last eight transfers took %0d cycles, so u_slice0 held no backlog", span));

    repeat (20) @(posedge core_clk);
    foreach (slots[i])
      if (!written.exists(address_of[slots[i]]))
        fail($sformatf("key %h never written", slots[i]));
    if (full_lines != slots.size() || spill_lines != 0)
      fail($sformatf("%0d full lines and %0d spill lines, expected %0d and 0", full_lines, spill_lines, slots.size()));
  endtask

  initial begin
    int flush_cycles;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (5) @(posedge fabric_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    if (seq_idle !== 1'b1)
      fail("seq_idle not high after reset");
    // a netlist run (+netlist) leaves out scan_out, which the RTL ties low and a netlist takes from a chain's
    // last flop, which no reset clears
    if ($isunknown({contrib0_ready, contrib1_ready, axi_awvalid, axi_wvalid, axi_bready, seq_done_ready, seq_flush_done,
                    ahb_hreadyout, ahb_hresp, ahb_hrdata}) || !$test$plusargs("netlist") && $isunknown(scan_out))
      fail($sformatf("control output unknown after reset: ready %b%b, awvalid %b, wvalid %b, bready %b, done_ready %b, flush_done %b, hreadyout %b, hresp %b, hrdata %h",
                     contrib0_ready, contrib1_ready, axi_awvalid, axi_wvalid, axi_bready, seq_done_ready, seq_flush_done,
                     ahb_hreadyout, ahb_hresp, ahb_hrdata));

    case (test_name)
      "smoke": begin
        ahb_read_check(8'h00, 32'h5343_5701, 1'b0);
        ahb_read_check(8'h04, 32'h0, 1'b0);
        configure();
        ahb_read_check(8'h08, {BASE[31:6], 6'b0}, 1'b0);
        ahb_read_check(8'h10, ORIGIN, 1'b0);
        ahb_read_check(8'h1C, 32'h0, 1'b1);
        ahb_read_check(8'h30, 32'h0, 1'b1);
        ahb_read_check(8'h09, 32'h0, 1'b1);
        begin
          logic [31:0] rdata;
          logic        error;
          ahb_access(1'b0, 8'h00, 32'h0, 3'b001, rdata, error);
          if (!error)
            fail("halfword access not ERROR");
        end
        run_traffic(40, 2, 0, 1'b0);
      end
      "backpressure": begin
        stall_percent = 60;
        configure();
        run_traffic(200, 1, 0, 1'b0);
      end
      "spill": begin
        stall_percent = 30;
        configure();
        run_traffic(16, 1, 6, 1'b0);
      end
      "burst": begin
        stall_percent = 70;
        y_stride_value = 32'h40;
        configure();
        run_traffic(64, 1, 0, 1'b1);
        $display("%0d bursts of more than one beat", long_bursts);
        if (long_bursts == 0)
          fail("no burst of more than one beat");
      end
      "error": begin
        error_burst = 3;
        configure();
        run_traffic(12, 1, 0, 1'b0);
        ahb_read_check(8'h04, 32'h1, 1'b0);
        ahb_write(8'h04, 32'h1, 1'b0);
        ahb_read_check(8'h04, 32'h0, 1'b0);
      end
      "idle": begin
        configure();
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          int lag;
          offer(0, key_for(slice, 9, 24'h300 + slice));
          do
            @(negedge core_clk);
          while (!(contrib0_valid && contrib0_ready));
          lag = 0;
          do begin
            @(negedge core_clk);
            lag++;
          end while (!seq_idle && lag < 40);
          if (lag != 9 + 2 * slice)
            fail($sformatf("seq_idle high %0d cycles after a lone contribution to slice %0d", lag, slice));
          repeat (30) begin
            @(negedge core_clk);
            if (!seq_idle)
              fail($sformatf("seq_idle fell again after a contribution to slice %0d", slice));
          end
        end
      end
      "barrier": begin
        configure();
        run_barrier();
      end
      "fabric_reset": begin
        configure();
        ahb_write(8'h10, 32'h0A0B_0C0D, 1'b0);
        @(posedge fabric_clk);
        #0.1;
        fabric_rst_n = 1'b0;
        repeat (3) @(posedge fabric_clk);
        #0.1;
        fabric_rst_n = 1'b1;
        ahb_read_check(8'h00, 32'h5343_5701, 1'b0);
        begin
          logic [31:0] rdata;
          logic        error;
          int          tries;
          tries = 0;
          error = 1'b1;
          while (error && tries < 10) begin
            ahb_access(1'b0, 8'h10, 32'h0, 3'b010, rdata, error);
            tries++;
          end
          if (error || rdata !== 32'h0A0B_0C0D)
            fail($sformatf("TILE_ORIGIN after fabric reset: error %0d data %08h", error, rdata));
        end
        ahb_read_check(8'h14, y_stride_value, 1'b0);
        ahb_read_check(8'h20, 32'h0, 1'b0);
      end
      "core_reset": begin
        configure();
        core_rst_n = 1'b0;
        #0.2;
        if (contrib0_ready || seq_done_ready || seq_idle || axi_bready)
          fail("handshake output high with core reset asserted");
        begin
          logic [31:0] rdata;
          logic        error;
          ahb_access(1'b0, 8'h04, 32'h0, 3'b010, rdata, error);
          if (!error)
            fail("core-side read during core reset not ERROR");
        end
        ahb_read_check(8'h00, 32'h5343_5701, 1'b0);
        @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
        fork
          begin
            int edges;
            edges = 0;
            while (!contrib0_ready) begin
              @(posedge core_clk);
              edges++;
              #0.1;
            end
            if (edges != 3)
              fail($sformatf("contrib0_ready high %0d edges after reset release", edges));
          end
          begin
            // core-side registers answer ERROR until the core end of the crossing is seen out of reset
            logic [31:0] rdata;
            logic        error;
            int          tries;
            tries = 0;
            error = 1'b1;
            while (error && tries < 10) begin
              ahb_access(1'b0, 8'h10, 32'h0, 3'b010, rdata, error);
              tries++;
            end
            if (tries < 2)
              fail("first core-side access after reset release was not ERROR");
            if (error || rdata !== 32'h0)
              fail($sformatf("core-side access after reset: error %0d data %08h", error, rdata));
          end
        join
      end
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in %s", errors, test_name);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
