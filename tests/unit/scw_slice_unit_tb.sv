`timescale 1ns/1ps

module scw_slice_unit_tb;
  import scw_pkg::*;

  localparam int WATCHDOG_CYCLES = 4000;

  logic                   core_clk;
  logic                   core_rst;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] west_scan_in;
  logic [SCAN_CHAINS-1:0] east_scan_out;
  logic [SCAN_CHAINS-1:0] east_scan_ret_in;
  logic [SCAN_CHAINS-1:0] west_scan_ret_out;
  logic [NUM_SLICES-1:0]  west_lane0_target;
  logic [KEY_W-1:0]       west_lane0_key;
  logic [PSUM_LINE_W-1:0] west_lane0_psum;
  logic [NUM_SLICES-1:0]  west_lane1_target;
  logic [KEY_W-1:0]       west_lane1_key;
  logic [PSUM_LINE_W-1:0] west_lane1_psum;
  logic [NUM_SLICES-1:0]  east_lane0_target;
  logic [KEY_W-1:0]       east_lane0_key;
  logic [PSUM_LINE_W-1:0] east_lane0_psum;
  logic [NUM_SLICES-1:0]  east_lane1_target;
  logic [KEY_W-1:0]       east_lane1_key;
  logic [PSUM_LINE_W-1:0] east_lane1_psum;
  logic [NUM_SLICES-1:0]  east_credit;
  logic [NUM_SLICES-1:0]  west_credit;
  logic                   east_busy;
  logic                   west_busy;
  logic                   west_spill_hold;
  logic                   east_spill_hold;
  logic [NUM_SLICES-1:0]  west_drain_req_target;
  logic [SET_W-1:0]       west_drain_req_set;
  logic                   west_drain_req_way;
  logic [NUM_SLICES-1:0]  east_drain_req_target;
  logic [SET_W-1:0]       east_drain_req_set;
  logic                   east_drain_req_way;
  logic                   east_drain_valid;
  logic                   east_drain_spill;
  logic                   east_drain_hit;
  logic [NUM_SLICES-1:0]  east_drain_origin;
  logic [TAG_W-1:0]       east_drain_tag;
  logic [SET_W-1:0]       east_drain_set;
  logic [ACC_LINE_W-1:0]  east_drain_line;
  logic                   west_drain_valid;
  logic                   west_drain_spill;
  logic                   west_drain_hit;
  logic [NUM_SLICES-1:0]  west_drain_origin;
  logic [TAG_W-1:0]       west_drain_tag;
  logic [SET_W-1:0]       west_drain_set;
  logic [ACC_LINE_W-1:0]  west_drain_line;

  scw_slice dut (.*);

  initial core_clk = 1'b0;
  always #0.5 core_clk = !core_clk;

  // reference model of one slice, in send order
  typedef struct {
    logic                  valid;
    logic [TAG_W-1:0]      tag;
    logic [ACC_LINE_W-1:0] line;
  } way_t;

  typedef struct {
    logic                  spill;
    logic                  hit;
    logic [NUM_SLICES-1:0] origin;
    logic [TAG_W-1:0]      tag;
    logic [SET_W-1:0]      set;
    logic [ACC_LINE_W-1:0] line;
    int                    due;
  } chain_entry_t;

  typedef struct {
    logic [KEY_W-1:0]       key;
    logic [PSUM_LINE_W-1:0] psum;
  } contribution_t;

  way_t          model_table [SETS][WAYS];
  chain_entry_t  expect_local [$];
  chain_entry_t  expect_pass [$];
  contribution_t pending [$];
  logic [SET_W:0] drain_pending [$];

  int cycle;
  int errors;
  int credits;
  int sent;
  int spills_expected;
  int last_progress;
  int last_send_cycle;
  int first_send_cycle;
  int gap_percent;
  int pass_percent;
  int hold_percent;
  int east_percent;
  int busy_percent;
  string test_name;

  function automatic logic [ACC_W-1:0] saturate(input logic [ACC_W-1:0] old_value, input logic [PSUM_W-1:0] partial_sum);
    longint total;
    total = longint'($signed(old_value)) + longint'($signed(partial_sum));
    if (total > 64'sd2147483647)
      return 32'h7FFF_FFFF;
    if (total < -64'sd2147483648)
      return 32'h8000_0000;
    return total[ACC_W-1:0];
  endfunction

  function automatic logic [ACC_LINE_W-1:0] widen(input logic [PSUM_LINE_W-1:0] psum);
    logic [ACC_LINE_W-1:0] line;
    for (int lane = 0; lane < LANES; lane++)
      line[lane*ACC_W +: ACC_W] = ACC_W'($signed(psum[lane*PSUM_W +: PSUM_W]));
    return line;
  endfunction

  function automatic logic [KEY_W-1:0] make_key(input logic [TAG_W-1:0] tag, input logic [SET_W-1:0] set);
    return unhash_key({tag, set, 2'b00});
  endfunction

  function automatic logic [PSUM_LINE_W-1:0] random_psum(input int magnitude);
    logic [PSUM_LINE_W-1:0] psum;
    for (int lane = 0; lane < LANES; lane++) begin
      int value;
      value = int'($urandom_range(2 * magnitude)) - magnitude;
      psum[lane*PSUM_W +: PSUM_W] = value[PSUM_W-1:0];
    end
    return psum;
  endfunction

  function automatic logic [PSUM_LINE_W-1:0] flat_psum(input int value);
    logic [PSUM_LINE_W-1:0] psum;
    for (int lane = 0; lane < LANES; lane++)
      psum[lane*PSUM_W +: PSUM_W] = value[PSUM_W-1:0];
    return psum;
  endfunction

  task automatic model_contribute(input contribution_t item);
    logic [KEY_W-1:0] hashed;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    chain_entry_t entry;
    hashed = hash_key(item.key);
    set = hash_set(hashed);
    tag = hash_tag(hashed);
    for (int way = 0; way < WAYS; way++) begin
      if (model_table[set][way].valid && model_table[set][way].tag == tag) begin
        for (int lane = 0; lane < LANES; lane++)
          model_table[set][way].line[lane*ACC_W +: ACC_W] = saturate(model_table[set][way].line[lane*ACC_W +: ACC_W], item.psum[lane*PSUM_W +: PSUM_W]);
        return;
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      if (!model_table[set][way].valid) begin
        model_table[set][way].valid = 1'b1;
        model_table[set][way].tag = tag;
        model_table[set][way].line = widen(item.psum);
        return;
      end
    end
    entry.spill = 1'b1;
    entry.hit = 1'b1;
    entry.origin = NUM_SLICES'(1);
    entry.tag = tag;
    entry.set = set;
    entry.line = widen(item.psum);
    entry.due = 0;
    expect_local.push_back(entry);
    spills_expected++;
  endtask

  task automatic model_clear();
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++)
        model_table[set][way].valid = 1'b0;
    expect_local.delete();
    expect_pass.delete();
    pending.delete();
    drain_pending.delete();
  endtask

  task automatic fail(input string message);
    $display("ERROR cycle %0d %s: %s", cycle, test_name, message);
    errors++;
  endtask

  // output checks, history of inputs one and two cycles back
  logic [NUM_SLICES-1:0]  last_lane0_target;
  logic [KEY_W-1:0]       last_lane0_key;
  logic [PSUM_LINE_W-1:0] last_lane0_psum;
  logic [NUM_SLICES-1:0]  last_lane1_target;
  logic [KEY_W-1:0]       last_lane1_key;
  logic [PSUM_LINE_W-1:0] last_lane1_psum;
  logic [NUM_SLICES-1:0]  last_east_credit;
  logic                   last_east_busy;
  logic                   last_spill_hold;
  logic                   older_spill_hold;
  logic                   last_east_drain_valid;
  logic [NUM_SLICES-1:0]  last_drain_target;
  logic [NUM_SLICES-1:0]  older_drain_target;
  logic [SET_W-1:0]       last_drain_set;
  logic                   last_drain_way;
  logic                   reset_seen;

  task automatic check_outputs();
    chain_entry_t entry;
    if (east_scan_out !== '0 || west_scan_ret_out !== '0)
      fail("scan outputs not tied low");
    if ($isunknown({west_busy, west_credit, east_lane0_target, east_lane1_target, east_spill_hold, east_drain_req_target, west_drain_valid, west_drain_spill, west_drain_hit, west_drain_origin}))
      fail("control output unknown after reset");
    if (reset_seen)
      return;

    // lanes pass east with the target shifted down
    if (east_lane0_target !== {1'b0, last_lane0_target[NUM_SLICES-1:1]} || east_lane1_target !== {1'b0, last_lane1_target[NUM_SLICES-1:1]})
      fail("lane target not passed east");
    if (last_lane0_target != '0 && (east_lane0_key !== last_lane0_key || east_lane0_psum !== last_lane0_psum))
      fail("lane 0 data not passed east");
    if (last_lane1_target != '0 && (east_lane1_key !== last_lane1_key || east_lane1_psum !== last_lane1_psum))
      fail("lane 1 data not passed east");

    // westward credit and busy, eastward hold and drain requests
    if (west_credit[NUM_SLICES-1:1] !== last_east_credit[NUM_SLICES-2:0])
      fail("credit chain not passed west");
    if (last_east_busy && west_busy !== 1'b1)
      fail("busy chain not passed west");
    if (east_spill_hold !== last_spill_hold)
      fail("spill hold not passed east");
    if (east_drain_req_target !== {1'b0, last_drain_target[NUM_SLICES-1:1]})
      fail("drain request target not passed east");
    if (last_drain_target != '0 && (east_drain_req_set !== last_drain_set || east_drain_req_way !== last_drain_way))
      fail("drain request not passed east");

    // drain chain
    if (west_drain_valid) begin
      if (west_drain_origin == NUM_SLICES'(1)) begin
        if (expect_local.size() == 0) begin
          fail("unexpected local chain entry");
        end else begin
          entry = expect_local.pop_front();
          if (west_drain_spill !== entry.spill)
            fail($sformatf("chain entry spill %0b, expected %0b (set %0d)", west_drain_spill, entry.spill, entry.set));
          else if (west_drain_hit !== entry.hit)
            fail($sformatf("drain hit %0b, expected %0b (set %0d)", west_drain_hit, entry.hit, entry.set));
          else if (entry.hit && (west_drain_tag !== entry.tag || west_drain_set !== entry.set))
            fail($sformatf("chain entry tag %h set %0d, expected tag %h set %0d", west_drain_tag, west_drain_set, entry.tag, entry.set));
          else if (entry.hit && west_drain_line !== entry.line)
            fail($sformatf("chain entry line for set %0d tag %h: got %h expected %h", entry.set, entry.tag, west_drain_line, entry.line));
          if (!entry.spill && cycle != entry.due)
            fail($sformatf("drain response in cycle %0d, expected %0d", cycle, entry.due));
          if (entry.spill && (older_spill_hold || last_east_drain_valid))
            fail("spill inserted while held or into a full slot");
        end
      end else begin
        if (expect_pass.size() == 0) begin
          fail("unexpected passing chain entry");
        end else begin
          entry = expect_pass.pop_front();
          if (cycle != entry.due || west_drain_origin !== entry.origin || west_drain_spill !== entry.spill || west_drain_hit !== entry.hit || west_drain_tag !== entry.tag || west_drain_set !== entry.set || west_drain_line !== entry.line)
            fail("passing chain entry changed");
        end
      end
    end
  endtask

  // stimulus for one cycle
  task automatic drive_inputs();
    logic local_lane;
    logic [NUM_SLICES-1:0] other_target;
    contribution_t item;
    chain_entry_t entry;

    if (west_credit[0] === 1'b1 && !reset_seen)
      credits++;
    if (credits > IN_DEPTH)
      fail("more credits returned than spent");

    west_lane0_target = '0;
    west_lane1_target = '0;
    west_lane0_key = KEY_W'($urandom());
    west_lane1_key = KEY_W'($urandom());
    west_lane0_psum = random_psum(1000);
    west_lane1_psum = random_psum(1000);

    // contribution to this slice on one lane, other slices' traffic on the other
    local_lane = 1'($urandom_range(1));
    if (pending.size() != 0 && credits > 0 && int'($urandom_range(99)) >= gap_percent) begin
      item = pending.pop_front();
      model_contribute(item);
      credits--;
      if (first_send_cycle < 0)
        first_send_cycle = cycle;
      sent++;
      last_progress = cycle;
      last_send_cycle = cycle;
      if (local_lane) begin
        west_lane1_target = NUM_SLICES'(1);
        west_lane1_key = item.key;
        west_lane1_psum = item.psum;
      end else begin
        west_lane0_target = NUM_SLICES'(1);
        west_lane0_key = item.key;
        west_lane0_psum = item.psum;
      end
    end
    if (int'($urandom_range(99)) < pass_percent) begin
      other_target = NUM_SLICES'(2) << $urandom_range(NUM_SLICES - 2);
      if (west_lane0_target == '0 && (local_lane || west_lane1_target == '0))
        west_lane0_target = other_target;
      else if (west_lane1_target == '0)
        west_lane1_target = other_target;
    end

    east_credit = NUM_SLICES'($urandom());
    east_busy = int'($urandom_range(99)) < busy_percent;
    west_spill_hold = int'($urandom_range(99)) < hold_percent;

    // drain requests, and requests for the slices further east
    west_drain_req_target = '0;
    west_drain_req_set = SET_W'($urandom());
    west_drain_req_way = 1'($urandom());
    if (drain_pending.size() != 0 && int'($urandom_range(99)) >= 20) begin
      logic [SET_W:0] slot;
      slot = drain_pending.pop_front();
      west_drain_req_target = NUM_SLICES'(1);
      west_drain_req_set = slot[SET_W:1];
      west_drain_req_way = slot[0];
      entry.spill = 1'b0;
      entry.hit = model_table[slot[SET_W:1]][slot[0]].valid;
      entry.origin = NUM_SLICES'(1);
      entry.tag = model_table[slot[SET_W:1]][slot[0]].tag;
      entry.set = slot[SET_W:1];
      entry.line = model_table[slot[SET_W:1]][slot[0]].line;
      entry.due = cycle + 3;
      model_table[slot[SET_W:1]][slot[0]].valid = 1'b0;
      expect_local.push_back(entry);
      last_progress = cycle;
    end else if (int'($urandom_range(99)) < 20) begin
      west_drain_req_target = NUM_SLICES'(2) << $urandom_range(NUM_SLICES - 2);
    end

    // the next slice's entries, only where no local drain response is due
    east_drain_valid = 1'b0;
    east_drain_spill = 1'($urandom());
    east_drain_hit = 1'($urandom());
    east_drain_origin = NUM_SLICES'(1) << $urandom_range(NUM_SLICES - 2);
    east_drain_tag = TAG_W'($urandom());
    east_drain_set = SET_W'($urandom());
    east_drain_line = {16{32'($urandom())}};
    if (int'($urandom_range(99)) < east_percent && older_drain_target != NUM_SLICES'(1)) begin
      east_drain_valid = 1'b1;
      entry.spill = east_drain_spill;
      entry.hit = east_drain_hit;
      entry.origin = {east_drain_origin[NUM_SLICES-2:0], 1'b0};
      entry.tag = east_drain_tag;
      entry.set = east_drain_set;
      entry.line = east_drain_line;
      entry.due = cycle + 1;
      expect_pass.push_back(entry);
    end
  endtask

  task automatic idle_inputs();
    west_lane0_target = '0;
    west_lane1_target = '0;
    west_drain_req_target = '0;
    east_drain_valid = 1'b0;
    east_credit = '0;
    east_busy = 1'b0;
  endtask

  task automatic remember_inputs();
    last_lane0_target = west_lane0_target;
    last_lane0_key = west_lane0_key;
    last_lane0_psum = west_lane0_psum;
    last_lane1_target = west_lane1_target;
    last_lane1_key = west_lane1_key;
    last_lane1_psum = west_lane1_psum;
    last_east_credit = east_credit;
    last_east_busy = east_busy;
    older_spill_hold = last_spill_hold;
    last_spill_hold = west_spill_hold;
    last_east_drain_valid = east_drain_valid;
    older_drain_target = last_drain_target;
    last_drain_target = west_drain_req_target;
    last_drain_set = west_drain_req_set;
    last_drain_way = west_drain_req_way;
  endtask

  // one process samples outputs and then drives the next inputs
  always @(posedge core_clk) begin
    reset_seen = core_rst;
    #0.1;
    cycle++;
    check_outputs();
    if (core_rst)
      idle_inputs();
    else
      drive_inputs();
    remember_inputs();
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail("watchdog: no progress");
      $error("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

`ifndef SCW_UNIT_NETLIST
  // events that the directed tests must reach, counted inside the slice
  int count_full_stall;
  int count_forward [FWD_DEPTH];
  int count_forward_add;
  int count_write_deferred;
  int count_bypass;
  int count_spill_held;
  int count_new_slot;
  int count_queue_full;
  int count_tag_hold;
  int count_spill_full;

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (dut.u_accumulate.read_valid_q && dut.u_accumulate.window_full)
        count_full_stall++;
      if (dut.u_accumulate.read_advance && !dut.u_accumulate.read_new_slot_q) begin
        for (int i = 0; i < FWD_DEPTH; i++)
          if (dut.u_accumulate.held_select[i])
            count_forward[(int'(dut.u_accumulate.u_window.next_newest) + FWD_DEPTH - i) % FWD_DEPTH]++;
        if (dut.u_accumulate.add_valid_q && dut.u_accumulate.held_select[dut.u_accumulate.u_window.oldest])
          count_forward_add++;
      end
      if (dut.u_accumulate.read_advance && dut.u_accumulate.read_new_slot_q)
        count_new_slot++;
      if (dut.u_accumulate.write_valid && !dut.u_accumulate.write_grant)
        count_write_deferred++;
      if (dut.u_tags.stage_valid_q && dut.u_tags.bypass_match)
        count_bypass++;
      if (dut.u_drain.spill_pending && !dut.u_drain.spill_pop)
        count_spill_held++;
      if (dut.u_queue.count == IN_DEPTH)
        count_queue_full++;
      if (dut.u_tags.stage_hold)
        count_tag_hold++;
      if (dut.u_tags.stage_valid_q && dut.u_tags.spill && !dut.u_drain.spill_room)
        count_spill_full++;
    end
  end

  task automatic report_events();
    $display("window full stalls %0d, forwards from the add stage %0d, new slots %0d, deferred writes %0d, tag bypasses %0d, spills held %0d, queue full %0d, tag holds %0d, spills stalled %0d",
             count_full_stall, count_forward_add, count_new_slot, count_write_deferred, count_bypass, count_spill_held, count_queue_full, count_tag_hold, count_spill_full);
    for (int i = 0; i < FWD_DEPTH; i++) begin
      $display("forwards from the entry of age %0d: %0d", i, count_forward[i]);
      if (count_forward[i] == 0)
        fail($sformatf("no forward from the entry of age %0d", i));
    end
    if (count_full_stall == 0 || count_forward_add == 0 || count_write_deferred == 0 || count_bypass == 0 || count_spill_held == 0 || count_new_slot == 0 || count_queue_full == 0 || count_tag_hold == 0 || count_spill_full == 0)
      fail("a directed case was not reached");
  endtask
`else
  int count_full_stall;

  // a netlist keeps no internal names, so the event counts are left out
  task automatic report_events();
  endtask
`endif

  // an empty slice has every credit back, busy low and every expected entry seen
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge core_clk);
      #0.2;
      if (pending.size() == 0 && credits == IN_DEPTH && !west_busy && expect_local.size() == 0 && expect_pass.size() == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic drain_all();
    int saved_east;
    saved_east = east_percent;
    east_percent = 30;
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++)
        drain_pending.push_back({SET_W'(set), 1'(way)});
    while (drain_pending.size() != 0)
      @(posedge core_clk);
    wait_idle();
    east_percent = saved_east;
  endtask

  task automatic apply_reset();
    core_rst = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.2;
    core_rst = 1'b0;
    credits = IN_DEPTH;
    model_clear();
  endtask

  task automatic send(input logic [TAG_W-1:0] tag, input logic [SET_W-1:0] set, input logic [PSUM_LINE_W-1:0] psum);
    contribution_t item;
    item.key = make_key(tag, set);
    item.psum = psum;
    pending.push_back(item);
  endtask

  // tests
  task automatic test_repeats();
    test_name = "repeats";
    gap_percent = 0;
    for (int distance = 1; distance <= 8; distance++) begin
      for (int same_bank = 0; same_bank < 2; same_bank++) begin
        logic [SET_W-1:0] set;
        set = SET_W'(2 * distance + same_bank * 32);
        send(TAG_W'(distance), set, random_psum(5000));
        for (int other = 1; other < distance; other++)
          send(TAG_W'(100 + other), SET_W'(set + 2 * other + (same_bank ? 0 : 1)), random_psum(5000));
        send(TAG_W'(distance), set, random_psum(5000));
        send(TAG_W'(distance), set, random_psum(5000));
      end
    end
    wait_idle();
    drain_all();
  endtask

  task automatic test_bank_conflict();
    test_name = "bank_conflict";
    gap_percent = 0;
    for (int round = 0; round < 4; round++)
      for (int index = 0; index < 16; index++)
        send(TAG_W'(index % 3), SET_W'(2 * (index % 8)), random_psum(100000));
    for (int index = 0; index < 48; index++)
      send(TAG_W'(7), SET_W'(2 * (index % 12) + (index % 2)), random_psum(100000));
    wait_idle();
    drain_all();
  endtask

  // six existing slots of bank 0 back to back fill the window, and the add stage finishes on its sram output
  task automatic test_full_window();
    int stalls_before;
    test_name = "full_window";
    gap_percent = 0;
    pass_percent = 0;
    for (int index = 0; index < 6; index++)
      send(TAG_W'(50), SET_W'(2 * index), random_psum(1000));
    for (int index = 0; index < FWD_DEPTH; index++)
      send(TAG_W'(51), SET_W'(2 * index + 1), random_psum(1000));
    wait_idle();
    stalls_before = count_full_stall;
    for (int index = 0; index < 6; index++)
      send(TAG_W'(50), SET_W'(2 * index), random_psum(1000));
    wait_idle();
`ifndef SCW_UNIT_NETLIST
    if (FWD_DEPTH == 4 && count_full_stall == stalls_before)
      fail("no window-full stall for six back-to-back reads of bank 0");
`endif
    pass_percent = 30;
    drain_all();
  endtask

  // a new tile's first update of a slot starts from zero, although the window still holds the last tile's sums for it
  task automatic test_new_tile();
    test_name = "new_tile";
    gap_percent = 0;
    for (int index = 0; index < FWD_DEPTH; index++)
      send(TAG_W'(60), SET_W'(index), random_psum(100000));
    wait_idle();
    drain_all();
    for (int index = 0; index < FWD_DEPTH; index++)
      send(TAG_W'(61), SET_W'(index), random_psum(100000));
    wait_idle();
    drain_all();
  endtask

  // the pipeline model's counterexamples, each from an empty table: A, B and C share a set of bank 0, X is in bank 1
  task automatic send_sequence(input string pattern);
    for (int index = 0; index < pattern.len(); index++) begin
      case (pattern[index])
        "A": send(TAG_W'(71), SET_W'(6), random_psum(3000000));
        "B": send(TAG_W'(72), SET_W'(6), random_psum(3000000));
        "C": send(TAG_W'(73), SET_W'(6), random_psum(3000000));
        default: send(TAG_W'(74), SET_W'(7), random_psum(3000000));
      endcase
    end
    wait_idle();
    drain_all();
  endtask

  task automatic test_model_cases();
    test_name = "model_cases";
    gap_percent = 0;
    pass_percent = 0;
    send_sequence("ABAAB");
    send_sequence("ABBBBA");
    send_sequence("ABBCBBA");
    send_sequence("ABXCAAB");
    send_sequence("B");
    send_sequence("AB");
    send_sequence("XX");
    send_sequence("X");
    pass_percent = 30;
  endtask

  task automatic test_spill();
    test_name = "spill";
    gap_percent = 0;
    hold_percent = 60;
    for (int index = 0; index < 40; index++)
      send(TAG_W'(index % 5), SET_W'(9), random_psum(8000000));
    for (int index = 0; index < 40; index++)
      send(TAG_W'($urandom_range(5)), SET_W'($urandom_range(3)), random_psum(8000000));
    wait_idle();
    drain_all();
    hold_percent = 10;
  endtask

  task automatic test_saturation();
    test_name = "saturation";
    gap_percent = 0;
    for (int index = 0; index < 300; index++) begin
      send(TAG_W'(1), SET_W'(4), flat_psum(8388607));
      send(TAG_W'(2), SET_W'(4), flat_psum(-8388608));
    end
    for (int index = 0; index < 40; index++) begin
      send(TAG_W'(1), SET_W'(4), flat_psum(-8388608));
      send(TAG_W'(2), SET_W'(4), flat_psum(8388607));
      send(TAG_W'(3), SET_W'(5), random_psum(8000000));
    end
    wait_idle();
    drain_all();
  endtask

  task automatic test_random(input int count, input int gap);
    test_name = $sformatf("random gap %0d", gap);
    gap_percent = gap;
    for (int index = 0; index < count; index++)
      send(TAG_W'($urandom_range(3)), SET_W'($urandom_range(15)), random_psum(2000000));
    wait_idle();
    drain_all();
  endtask

  task automatic test_reset_mid_traffic();
    test_name = "reset_mid_traffic";
    gap_percent = 0;
    for (int index = 0; index < 60; index++)
      send(TAG_W'($urandom_range(3)), SET_W'($urandom_range(7)), random_psum(1000));
    repeat (20) @(posedge core_clk);
    apply_reset();
    for (int index = 0; index < 30; index++)
      send(TAG_W'($urandom_range(3)), SET_W'($urandom_range(7)), random_psum(1000));
    wait_idle();
    drain_all();
  endtask

  // a lone contribution returns its credit one cycle after the lane register and keeps busy for the pipeline's length
  task automatic test_latency();
    int start;
    int credit_cycle;
    int busy_end;
    test_name = "latency";
    gap_percent = 0;
    pass_percent = 0;
    busy_percent = 0;
    send(TAG_W'(42), SET_W'(3), random_psum(100));
    while (pending.size() != 0)
      @(posedge core_clk);
    start = last_send_cycle;
    credit_cycle = 0;
    busy_end = 0;
    for (int step = 0; step < 12; step++) begin
      @(posedge core_clk);
      #0.2;
      if (west_credit[0] && credit_cycle == 0)
        credit_cycle = cycle - start;
      if (west_busy)
        busy_end = cycle - start;
    end
    if (credit_cycle != 2)
      fail($sformatf("credit returned %0d cycles after the send, expected 2", credit_cycle));
    if (busy_end != 6)
      fail($sformatf("west busy last high %0d cycles after the send, expected 6", busy_end));
    pass_percent = 30;
    busy_percent = 10;
    wait_idle();
    drain_all();
  endtask

  // a stream whose reads alternate banks keeps one contribution a cycle once the window holds the two write-backs in flight
  task automatic test_rate();
    int count;
    test_name = "rate";
    gap_percent = 0;
    count = 256;
    first_send_cycle = -1;
    for (int index = 0; index < count; index++)
      send(TAG_W'((index / 64) % 2), SET_W'(index % 64), random_psum(1000));
    while (pending.size() != 0)
      @(posedge core_clk);
    $display("rate: %0d contributions in %0d cycles at FWD_DEPTH %0d", count, last_send_cycle - first_send_cycle + 1, FWD_DEPTH);
    if (FWD_DEPTH >= 3 && last_send_cycle - first_send_cycle + 1 != count)
      fail("stream of alternating banks stalled");
    wait_idle();
    drain_all();

    // random banks, for the record only
    first_send_cycle = -1;
    for (int index = 0; index < count; index++)
      send(TAG_W'($urandom_range(1)), SET_W'($urandom_range(63)), random_psum(1000));
    while (pending.size() != 0)
      @(posedge core_clk);
    $display("rate: %0d contributions to random slots in %0d cycles at FWD_DEPTH %0d", count, last_send_cycle - first_send_cycle + 1, FWD_DEPTH);
    wait_idle();
    drain_all();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    sent = 0;
    spills_expected = 0;
    last_progress = 0;
    first_send_cycle = -1;
    gap_percent = 0;
    pass_percent = 30;
    hold_percent = 10;
    east_percent = 10;
    busy_percent = 10;
    test_name = "reset";
    reset_seen = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    west_scan_in = '0;
    east_scan_ret_in = '0;
    west_lane0_target = '0;
    west_lane1_target = '0;
    west_lane0_key = '0;
    west_lane1_key = '0;
    west_lane0_psum = '0;
    west_lane1_psum = '0;
    east_credit = '0;
    east_busy = 1'b0;
    west_spill_hold = 1'b0;
    west_drain_req_target = '0;
    west_drain_req_set = '0;
    west_drain_req_way = 1'b0;
    east_drain_valid = 1'b0;
    east_drain_spill = 1'b0;
    east_drain_hit = 1'b0;
    east_drain_origin = '0;
    east_drain_tag = '0;
    east_drain_set = '0;
    east_drain_line = '0;
    credits = IN_DEPTH;
    model_clear();
    apply_reset();

    test_latency();
    test_rate();
    test_repeats();
    test_bank_conflict();
    test_full_window();
    test_new_tile();
    test_model_cases();
    test_spill();
    test_saturation();
    test_random(400, 0);
    test_random(400, 50);
    test_reset_mid_traffic();

    report_events();
    $display("sent %0d contributions, %0d spills, %0d errors, %0d cycles", sent, spills_expected, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
