// Loopback latency and skew analyzer testbench

`timescale 1ns / 1ps

`include "lsa_macro_faults.svh"

module lsa_tb;

  // The define LSA16 selects the 16-lane derivative and its vectors.
`ifdef LSA16
  localparam int LANES = 16;
  localparam string VECTORS = "tb/vectors16/";
`else
  localparam int LANES = 12;
  localparam string VECTORS = "tb/vectors/";
`endif

  // Arrays indexed by lane have a power-of-two size: Verilator 5.046 loses queue pushes and member
  // writes into arrays of queues of other sizes.
  localparam int LANE_SLOTS = 16;

  // ports
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [LANES-1:0]     rx_valid = '0;
  logic [LANES*16-1:0]  rx_seq = '0;
  logic [LANES*5-1:0]   rx_offset = '0;
  logic [LANES*7-1:0]   rx_phase = '0;
  logic [LANES-1:0]     tx_valid = '0;
  logic [LANES*16-1:0]  tx_seq = '0;
  logic [LANES*5-1:0]   tx_offset = '0;
  logic                 tbase_sync = 1'b0;
  logic                 res_valid;
  logic                 res_kind;
  logic [3:0]           res_lane;
  logic [15:0]          res_seq;
  logic [31:0]          res_latency;
  logic [LANES-1:0]     fail_flag;
  logic                 hclk = 1'b0;
  logic                 hresetn = 1'b0;
  logic                 hsel = 1'b0;
  logic [15:0]          haddr = '0;
  logic [1:0]           htrans = '0;
  logic                 hwrite = 1'b0;
  logic [2:0]           hsize = 3'd2;
  logic [2:0]           hburst = '0;
  logic [3:0]           hprot = 4'b0011;
  logic [31:0]          hwdata = '0;
  logic                 hready;
  logic                 hreadyout;
  logic                 hresp;
  logic [31:0]          hrdata;
  logic                 tck = 1'b0;
  logic                 tms = 1'b1;
  logic                 tdi = 1'b0;
  logic                 tdo;
  logic                 trst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 scan_mode = 1'b0;
  logic [23:0]          scan_in = '0;
  logic [23:0]          scan_out;

  assign hready = hreadyout;

`ifdef LSA16
  lsa16 dut (.*);
`else
  lsa dut (.*);
`endif

  // bench state
  longint cycle = 0;
  int     errors = 0;
  bit     checks_on = 0;
  string  test_name;
  real    clk_period_ns = 0.941;

  function automatic void report_error(string text);
    errors++;
    $display("BENCH ERROR at cycle %0d (%0t): %s", cycle, $realtime, text);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  task automatic say(string text);
    $display("[%0d %0t] %s", cycle, $realtime, text);
  endtask

  `include "lsa_tb_ahb.svh"
  `include "lsa_tb_tap.svh"
  `include "lsa_tb_bist_fault.svh"

  // clocks
  bit clk_on = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #0.3;
    forever begin
      if (!clk_on)
        wait (clk_on);
      #(clk_period_ns / 2.0) clk = 1'b1;
      #(clk_period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #0.7;
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  initial begin
    forever begin
      if (!tck_on)
        wait (tck_on);
      #10 tck = 1'b1;
      #10 tck = 1'b0;
    end
  end

  // Expected results: latencies per lane in receive order, drops as a multiset
  typedef struct {
    logic [15:0] seq;
    logic [31:0] latency;
    longint      rx_cycle;
    bit          based;
  } latency_t;

  latency_t    expected_latency[LANE_SLOTS][$];
  int unsigned expected_drop[int unsigned];
  int          expected_drops = 0;
  string       score_mode = "exact";
  int          lost_markers = 0;
  longint      play_base = 0;
  longint      last_taken_rx = 0;
  int          probe_delay[$];

  // pin and result-port cycles of receives, and result-port cycles of drops, keyed by lane and sequence number
  longint      receive_cycle[int unsigned];
  longint      result_cycle[int unsigned];
  longint      drop_cycle[int unsigned];

  // Time-base jumps and the drops of the entries that each one left in an old epoch. The bound on the last
  // such drop is drain_per_entry cycles for each entry in the tables at the jump, plus drain_extra.
  // A drop of an entry stale since this jump may not leave before floor cycles after it, the grace in
  // which the banks keep the epoch before. Entries of older epochs get no grace, so while their drops
  // still flow at a jump, at least grace_minimum of them must leave in the grace window after it, and
  // at least grace_bank_minimum from each of the eight banks.
  typedef struct {
    longint sync_cycle;
    longint entries;
    longint bound;
    int     stale;
    longint last_drop;
    longint last_cycle;
    bit     late;
    bit     early;
    bit     older_flowing;
    int     grace_drops;
  } jump_t;

  int          drain_floor = 0;
  int          grace_minimum = 0;
  int          grace_bank_minimum = 0;
  int          grace_bank_drops[longint][int];

  bit          drain_on = 0;
  int          drain_per_entry = 2;
  int          drain_extra = 1088;
  longint      transmit_cycle[int unsigned];
  longint      transmits_taken = 0;
  longint      latencies_seen = 0;
  longint      drops_seen = 0;
  jump_t       jumps[$];
  int          jumps_reported = 0;

  // skew histogram bins read back by rds, for skew_report
  int          skew_bins_read[LANE_SLOTS];
  int          skew_bins_wrong[LANE_SLOTS];
  int unsigned skew_counts[LANE_SLOTS][64];

  // latency counts seen at the port, for bounds on histogram readout
  int unsigned observed_lat[LANE_SLOTS][256];
  longint      flag_deadline[LANE_SLOTS];

  typedef struct {
    int          lane;
    int          bin;
    logic [31:0] value;
    longint      deadline;
  } bound_t;
  bound_t upper_checks[$];

  function automatic int lat_bin(logic [31:0] latency);
    logic [31:0] difference;
    if (latency < shadow_lat_base)
      return 0;
    difference = (latency - shadow_lat_base) >> shadow_lat_shift;
    return difference > 255 ? 255 : int'(difference);
  endfunction

  function automatic void clear_expected();
    for (int lane = 0; lane < LANES; lane++)
      expected_latency[lane].delete();
    expected_drop.delete();
    expected_drops = 0;
  endfunction

  function automatic void clear_observed();
    for (int lane = 0; lane < LANES; lane++)
      for (int bin = 0; bin < 256; bin++)
        observed_lat[lane][bin] = 0;
    upper_checks.delete();
  endfunction

  function automatic int expected_latencies();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += expected_latency[lane].size();
    return total;
  endfunction

  function automatic void take_latency(int lane, logic [15:0] seq, logic [31:0] latency);
    int found = -1;
    foreach (expected_latency[lane][index])
      if (expected_latency[lane][index].seq == seq && expected_latency[lane][index].latency == latency) begin
        found = index;
        break;
      end
    if (found < 0) begin
      report_error($sformatf("unexpected latency: lane %0d seq %0d latency %0d", lane, seq, latency));
      return;
    end
    if (found > 0 && score_mode != "subset")
      report_error($sformatf("latency of lane %0d seq %0d left ahead of %0d earlier receive(s) of the lane", lane, seq,
                             found));
    if (expected_latency[lane][found].based) begin
      probe_delay.push_back(int'(cycle - expected_latency[lane][found].rx_cycle));
      if (expected_latency[lane][found].rx_cycle > last_taken_rx)
        last_taken_rx = expected_latency[lane][found].rx_cycle;
    end
    for (int index = 0; index <= found; index++)
      void'(expected_latency[lane].pop_front());
  endfunction

  // Charge a drop to the first jump after its transmit, whose epoch change made the entry stale.
  function automatic void drain_drop(int lane, logic [15:0] seq);
    int unsigned key = {lane[3:0], seq};
    longint delay;
    if (!transmit_cycle.exists(key))
      return;
    foreach (jumps[index]) begin
      if (jumps[index].sync_cycle + 2 <= transmit_cycle[key])
        continue;
      if (cycle < jumps[index].sync_cycle)
        break;
      delay = cycle - jumps[index].sync_cycle;
      jumps[index].stale++;
      jumps[index].last_cycle = cycle;
      if (delay < drain_floor && !jumps[index].early) begin
        jumps[index].early = 1;
        report_error($sformatf("drop of lane %0d seq %0d left %0d cycles after the sync in cycle %0d, inside the grace of %0d",
                               lane, seq, delay, jumps[index].sync_cycle, drain_floor));
      end
      foreach (jumps[later])
        if (later > index && cycle >= jumps[later].sync_cycle + 8 && cycle <= jumps[later].sync_cycle + 60) begin
          jumps[later].grace_drops++;
          grace_bank_drops[jumps[later].sync_cycle][lane % 8]++;
        end
      if (delay > jumps[index].last_drop)
        jumps[index].last_drop = delay;
      if (delay > jumps[index].bound && !jumps[index].late) begin
        jumps[index].late = 1;
        report_error($sformatf("drop of lane %0d seq %0d left %0d cycles after the sync in cycle %0d, bound %0d for %0d entries",
                               lane, seq, delay, jumps[index].sync_cycle, jumps[index].bound,
                               jumps[index].entries));
      end
      break;
    end
  endfunction

  // Print each jump's entries and the delay of its last drop, then forget the jumps.
  task automatic drain_report();
    string by_bank;
    string flowing;
    int    bank_drops;
    if (jumps.size() == 0)
      report_error("drain_report with no jump seen");
    foreach (jumps[index]) begin
      jumps_reported++;
      by_bank = "";
      flowing = "";
      if (jumps[index].older_flowing)
        flowing = ", while they flowed";
      for (int bank = 0; bank < 8; bank++) begin
        bank_drops = 0;
        if (grace_bank_drops.exists(jumps[index].sync_cycle) && grace_bank_drops[jumps[index].sync_cycle].exists(bank))
          bank_drops = grace_bank_drops[jumps[index].sync_cycle][bank];
        by_bank = {by_bank, $sformatf(" %0d", bank_drops)};
        if (grace_bank_minimum > 0 && jumps[index].older_flowing && bank_drops < grace_bank_minimum)
          report_error($sformatf("jump in cycle %0d: %0d drops of older epochs from bank %0d in its grace window, at least %0d expected",
                                 jumps[index].sync_cycle, bank_drops, bank, grace_bank_minimum));
      end
      say({$sformatf("jump %0d, sync in cycle %0d: %0d entries in the tables, ", jumps_reported,
                     jumps[index].sync_cycle, jumps[index].entries),
           $sformatf("%0d of its old epoch left as drops, the last %0d cycles after the sync (bound %0d), ",
                     jumps[index].stale, jumps[index].last_drop, jumps[index].bound),
           $sformatf("%0d drops of older epochs in its grace window%s (banks 0 to 7:%s)", jumps[index].grace_drops,
                     flowing, by_bank)});
      if (grace_minimum > 0 && jumps[index].older_flowing && jumps[index].grace_drops < grace_minimum)
        report_error($sformatf("jump in cycle %0d: %0d drops of older epochs in its grace window, at least %0d expected",
                               jumps[index].sync_cycle, jumps[index].grace_drops, grace_minimum));
      $display("FIGURE drain_jump%0d_entries %0d", jumps_reported, jumps[index].entries);
      $display("FIGURE drain_jump%0d_last_drop_cycles %0d", jumps_reported, jumps[index].last_drop);
    end
    jumps.delete();
    grace_bank_drops.delete();
  endtask

  // Check that two drops of a lane left the result port in this order.
  function automatic void check_drop_order(int lane, logic [15:0] first, logic [15:0] second);
    int unsigned first_key = {lane[3:0], first};
    int unsigned second_key = {lane[3:0], second};
    if (!drop_cycle.exists(first_key) || !drop_cycle.exists(second_key))
      report_error($sformatf("drops of lane %0d seq %0d and %0d not both seen", lane, first, second));
    else if (drop_cycle[first_key] >= drop_cycle[second_key])
      report_error($sformatf("drop of lane %0d seq %0d left in cycle %0d, not before that of seq %0d in cycle %0d", lane,
                             first, drop_cycle[first_key], second, drop_cycle[second_key]));
  endfunction

  function automatic void take_drop(int lane, logic [15:0] seq);
    int unsigned key = {lane[3:0], seq};
    if (!expected_drop.exists(key) || expected_drop[key] == 0) begin
      report_error($sformatf("unexpected drop: lane %0d seq %0d", lane, seq));
      return;
    end
    expected_drop[key]--;
    expected_drops--;
  endfunction

  // Count edges and watch the result port; an event sampled at edge n is in cycle n.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checks_on && rst_n === 1'b1) begin
      if (res_valid === 1'bx)
        report_error("res_valid unknown");
      if (res_valid === 1'b1) begin
        if (res_kind === 1'b0) begin
          take_latency(int'(res_lane), res_seq, res_latency);
          latencies_seen++;
          result_cycle[{res_lane, res_seq}] = cycle;
          observed_lat[res_lane][lat_bin(res_latency)]++;
          if (res_latency > shadow_lat_limit)
            flag_deadline[res_lane] = cycle + 3;
        end else begin
          if (res_latency !== 32'd0)
            report_error($sformatf("drop of lane %0d seq %0d with latency %0d", res_lane, res_seq, res_latency));
          take_drop(int'(res_lane), res_seq);
          drops_seen++;
          drop_cycle[{res_lane, res_seq}] = cycle;
          if (drain_on)
            drain_drop(int'(res_lane), res_seq);
          flag_deadline[res_lane] = cycle + 3;
        end
      end
      for (int lane = 0; lane < LANES; lane++)
        if (flag_deadline[lane] != 0 && cycle >= flag_deadline[lane]) begin
          if (fail_flag[lane] !== 1'b1)
            report_error($sformatf("fail_flag[%0d] not set after a drop or a latency over LAT_LIMIT", lane));
          flag_deadline[lane] = 0;
        end
      while (upper_checks.size() > 0 && cycle >= upper_checks[0].deadline) begin
        if (upper_checks[0].value > observed_lat[upper_checks[0].lane][upper_checks[0].bin])
          report_error($sformatf("LAT_HIST[%0d][%0d] read %0d, above the %0d latencies seen", upper_checks[0].lane,
                                 upper_checks[0].bin, upper_checks[0].value,
                                 observed_lat[upper_checks[0].lane][upper_checks[0].bin]));
        void'(upper_checks.pop_front());
      end
    end
  end

  // Marker events of one play block
  typedef struct {
    int          cycle;
    byte         kind;
    int          lane;
    logic [15:0] seq;
    logic [4:0]  offset;
    logic [6:0]  phase;
  } event_t;

  event_t events[$];
  int     play_length = 0;
  bit     playing = 0;
  int     marker_interval = 0;
  int     markers_driven = 0;

  task automatic play_block();
    int index = 0;
    longint last_marker[2][LANE_SLOTS];
    int gap;
    marker_interval = 0;
    markers_driven = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      last_marker[0][lane] = -1;
      last_marker[1][lane] = -1;
    end
    @(negedge clk);
    play_base = cycle + 1;
    for (int lane = 0; lane < LANES; lane++)
      foreach (expected_latency[lane][item])
        if (!expected_latency[lane][item].based) begin
          expected_latency[lane][item].rx_cycle += play_base;
          expected_latency[lane][item].based = 1;
        end
    for (int step = 0; step < play_length; step++) begin
      rx_valid = '0;
      tx_valid = '0;
      tbase_sync = 1'b0;
      while (index < events.size() && events[index].cycle == step) begin
        event_t item = events[index++];
        case (item.kind)
          "t": begin
            if (drain_on) begin
              transmit_cycle[{item.lane[3:0], item.seq}] = play_base + step;
              transmits_taken++;
            end
            tx_valid[item.lane] = 1'b1;
            tx_seq[16*item.lane +: 16] = item.seq;
            tx_offset[5*item.lane +: 5] = item.offset;
          end
          "r": begin
            rx_valid[item.lane] = 1'b1;
            rx_seq[16*item.lane +: 16] = item.seq;
            rx_offset[5*item.lane +: 5] = item.offset;
            rx_phase[7*item.lane +: 7] = item.phase;
            receive_cycle[{item.lane[3:0], item.seq}] = play_base + step;
          end
          default: begin
            tbase_sync = 1'b1;
            if (drain_on)
              jumps.push_back('{sync_cycle: play_base + step,
                                entries: transmits_taken - latencies_seen - drops_seen,
                                bound: drain_per_entry * (transmits_taken - latencies_seen - drops_seen) + drain_extra,
                                stale: 0, last_drop: 0, last_cycle: 0, late: 0, early: 0,
                                older_flowing: jumps.size() > 0
                                               && jumps[jumps.size() - 1].last_cycle + 16 >= play_base + step,
                                grace_drops: 0});
          end
        endcase
        if (item.kind != "s") begin
          int direction = item.kind == "t" ? 0 : 1;
          if (last_marker[direction][item.lane] >= 0) begin
            gap = step - int'(last_marker[direction][item.lane]);
            if (gap > marker_interval)
              marker_interval = gap;
          end
          last_marker[direction][item.lane] = step;
          markers_driven++;
        end
      end
      @(negedge clk);
    end
    rx_valid = '0;
    tx_valid = '0;
    tbase_sync = 1'b0;
    playing = 0;
  endtask

  // Wait for the expected results, then judge them as the mode says.
  task automatic check_results(string mode, int limit_cycles);
    longint start = cycle;
    int missing_latencies;
    longint first_missing;
    wait (!playing);
    start = cycle;
    if (mode == "exact") begin
      while ((expected_latencies() > 0 || expected_drops > 0) && cycle - start < limit_cycles)
        @(posedge clk);
      repeat (40) @(posedge clk);
    end else begin
      repeat (limit_cycles) @(posedge clk);
    end
    missing_latencies = expected_latencies();
    if (mode == "exact") begin
      if (missing_latencies > 0 || expected_drops > 0) begin
        report_error($sformatf("%0d latencies and %0d drops never came out", missing_latencies, expected_drops));
        for (int lane = 0; lane < LANES; lane++)
          if (expected_latency[lane].size() > 0)
            say($sformatf("  lane %0d first missing seq %0d latency %0d", lane, expected_latency[lane][0].seq,
                          expected_latency[lane][0].latency));
        foreach (expected_drop[key])
          if (expected_drop[key] > 0)
            say($sformatf("  drop of lane %0d seq %0d missing", key[19:16], key[15:0]));
      end
    end else if (mode == "cut") begin
      first_missing = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int lane = 0; lane < LANES; lane++)
        if (expected_latency[lane].size() > 0 && expected_latency[lane][0].rx_cycle < first_missing)
          first_missing = expected_latency[lane][0].rx_cycle;
      if (first_missing <= last_taken_rx)
        report_error($sformatf("markers taken up to cycle %0d, but a receive in cycle %0d gave no latency",
                               last_taken_rx, first_missing));
      if (expected_drops > 0)
        report_error($sformatf("%0d drops never came out", expected_drops));
      say($sformatf("markers taken up to cycle %0d, %0d receives after it ignored", last_taken_rx,
                    missing_latencies));
    end
    lost_markers = missing_latencies;
    clear_expected();
    last_taken_rx = 0;
    score_mode = "exact";
  endtask

  // Histogram reads during traffic, held between the latencies seen before and after each read.
  task automatic readout(int lane, int first_bin, int last_bin, int count);
    logic [31:0] data;
    logic error;
    int bin;
    int unsigned lower;
    for (int index = 0; index < count; index++) begin
      bin = first_bin + index % (last_bin - first_bin + 1);
      lower = observed_lat[lane][bin];
      ahb_single(16'h4000 + 16'(1024 * lane + 4 * bin), 1'b0, 0, 3'd2, data, error);
      if (error !== 1'b0) begin
        report_error($sformatf("LAT_HIST[%0d][%0d] read ended with ERROR", lane, bin));
      end else begin
        if (data < lower)
          report_error($sformatf("LAT_HIST[%0d][%0d] read %0d, below the %0d latencies that left before it", lane,
                                 bin, data, lower));
        upper_checks.push_back('{lane: lane, bin: bin, value: data, deadline: cycle + 16});
      end
    end
  endtask

  // Print a lane's receive and result cycles for three sequence numbers, and check the result-port gaps.
  // A receive that waits in the merge shows as a delay above the 9 cycles of an uncontended one.
  task automatic report_gaps(int lane, int seqs[3], int gap_first, int gap_second);
    longint at_pins[3];
    longint at_port[3];
    int unsigned key;
    string text = "";
    for (int index = 0; index < 3; index++) begin
      key = {lane[3:0], seqs[index][15:0]};
      if (!receive_cycle.exists(key) || !result_cycle.exists(key)) begin
        report_error($sformatf("no receive or no result of lane %0d seq %0d for the gaps", lane, seqs[index]));
        return;
      end
      at_pins[index] = receive_cycle[key];
      at_port[index] = result_cycle[key];
      text = {text, $sformatf(" seq %0h: merge delay %0d;", seqs[index], at_port[index] - at_pins[index] - 9)};
    end
    say($sformatf("lane %0d receives at the pins %0d and %0d cycles apart, results %0d and %0d cycles apart;%s",
                  lane, at_pins[1] - at_pins[0], at_pins[2] - at_pins[1], at_port[1] - at_port[0],
                  at_port[2] - at_port[1], text));
    if (at_port[1] - at_port[0] != gap_first || at_port[2] - at_port[1] != gap_second)
      report_error($sformatf("result gaps of lane %0d are %0d and %0d, expected %0d and %0d", lane,
                             at_port[1] - at_port[0], at_port[2] - at_port[1], gap_first, gap_second));
  endtask

  // Read one skew histogram bin and keep the tally for skew_report.
  task automatic read_skew_bin(int lane, int bin, logic [31:0] expected);
    logic [31:0] data;
    reg_read(16'h8000 + 16'(256 * lane + 4 * bin), data);
    skew_bins_read[lane]++;
    skew_counts[lane][bin] = data;
    if (data !== expected) begin
      skew_bins_wrong[lane]++;
      report_error($sformatf("SKEW_HIST[%0d][%0d] read %0d, expected %0d", lane, bin, data, expected));
    end
  endtask

  // Print the skews read back for each lane, as bin:count, then clear the tally.
  task automatic skew_report();
    string text;
    int lanes = 0;
    int wrong = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (skew_bins_read[lane] == 0)
        continue;
      text = "";
      for (int bin = 0; bin < 64; bin++)
        if (skew_counts[lane][bin] != 0)
          text = {text, $sformatf(" %0d:%0d", bin, skew_counts[lane][bin])};
      say($sformatf("SKEW_HIST[%0d] read back,%s (bin:count), %0d of %0d bins as expected", lane, text,
                    skew_bins_read[lane] - skew_bins_wrong[lane], skew_bins_read[lane]));
      lanes++;
      wrong += skew_bins_wrong[lane] != 0;
      skew_bins_read[lane] = 0;
      skew_bins_wrong[lane] = 0;
      for (int bin = 0; bin < 64; bin++)
        skew_counts[lane][bin] = 0;
    end
    if (lanes == 0)
      report_error("skew_report with no bins read");
    else
      say($sformatf("skews of %0d owing lanes read back: %0s", lanes,
                    wrong == 0 ? "every lane binned against its own reference" :
                                 $sformatf("%0d lanes wrong", wrong)));
  endtask

  `include "lsa_tb_cases.svh"

  // resets
  task automatic clk_reset(int hold_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (hold_cycles) @(negedge clk);
    rst_n = 1'b1;
    reset_shadows();
    clear_observed();
    for (int lane = 0; lane < LANES; lane++)
      flag_deadline[lane] = 0;
  endtask

  // release resets, each on its own clock
  initial begin
    reset_shadows();
    clear_observed();
    for (int lane = 0; lane < LANES; lane++)
      flag_deadline[lane] = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #40;
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    checks_on = 1;
  end

  // watchdog
  real watchdog_ns = 100000.0;
  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        report_error($sformatf("watchdog: run longer than %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // script
  initial begin
    int file;
    string line;
    string command;
    string path;
    wait (checks_on);
    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    path = {VECTORS, test_name, ".txt"};
    void'($value$plusargs("script=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error({"cannot open ", path});
      $display("BENCH FAIL");
      $finish;
    end
    say($sformatf("test %s, clk %0.3f ns", test_name, clk_period_ns));
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        break;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      void'($sscanf(line, "%s", command));
      run_command(command, line, file);
    end
    $fclose(file);
    wait (!playing);
    say($sformatf("done, %0d error(s)", errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  task automatic run_command(string command, string line, int file);
    string word;
    int a, b, c, d, e;
    logic [31:0] address, data, mask;
    logic [63:0] wide_data, wide_expected, wide_mask;
    case (command)
      "say": say(line.substr(4, line.len() - 2));
      "watchdog": begin
        void'($sscanf(line, "%s %d", word, a));
        watchdog_ns = a;
      end
      "rst_clk": begin
        void'($sscanf(line, "%s %d", word, a));
        clk_reset(a);
      end
      "wait_ready": begin
        void'($sscanf(line, "%s %d", word, a));
        wait_ready(a);
      end
      "idle": begin
        void'($sscanf(line, "%s %d", word, a));
        repeat (a) @(posedge clk);
      end
      "wr": begin
        void'($sscanf(line, "%s %h %h", word, address, data));
        reg_write(address[15:0], data);
      end
      "rd": begin
        mask = 32'hFFFF_FFFF;
        void'($sscanf(line, "%s %h %h %h", word, address, data, mask));
        reg_check(address[15:0], data, mask);
      end
      "rderr": begin
        void'($sscanf(line, "%s %h %d", word, address, a));
        reg_expect_error(address[15:0], 1'b0, 0, 3'(a));
      end
      "wrerr": begin
        void'($sscanf(line, "%s %h %h %d", word, address, data, a));
        reg_expect_error(address[15:0], 1'b1, data, 3'(a));
      end
      "mode": begin
        void'($sscanf(line, "%s %s", word, score_mode));
      end
      "exp": begin
        void'($sscanf(line, "%s %d %d %d %d %d", word, a, b, c, d, e));
        if (a == 0) begin
          expected_latency[b].push_back('{seq: 16'(c), latency: 32'(d), rx_cycle: e, based: 0});
        end else begin
          int unsigned key = {b[3:0], c[15:0]};
          if (!expected_drop.exists(key))
            expected_drop[key] = 0;
          expected_drop[key]++;
          expected_drops++;
        end
      end
      "play": begin
        void'($sscanf(line, "%s %d", word, a));
        wait (!playing);
        load_events(file);
        play_length = a;
        playing = 1;
        fork
          play_block();
        join_none
      end
      "wait_play": wait (!playing);
      "results": begin
        void'($sscanf(line, "%s %s %d", word, word, a));
        check_results(word, a);
      end
      "fail": begin
        void'($sscanf(line, "%s %h", word, data));
        if (fail_flag !== data[LANES-1:0])
          report_error($sformatf("fail_flag is %h, expected %h", fail_flag, data[LANES-1:0]));
      end
      "readout": begin
        void'($sscanf(line, "%s %d %d %d %d", word, a, b, c, d));
        readout(a, b, c, d);
      end
      "clear_observed": clear_observed();
      "gaps": begin
        int seqs[3];
        void'($sscanf(line, "%s %d %d %d %d %d %d", word, a, seqs[0], seqs[1], seqs[2], b, c));
        report_gaps(a, seqs, b, c);
      end
      "rds": begin
        void'($sscanf(line, "%s %d %d %d", word, a, b, c));
        read_skew_bin(a, b, 32'(c));
      end
      "skew_report": skew_report();
      "drain_bound": begin
        void'($sscanf(line, "%s %d %d", word, a, b));
        drain_per_entry = a;
        drain_extra = b;
        drain_on = 1;
        transmit_cycle.delete();
        transmits_taken = 0;
        latencies_seen = 0;
        drops_seen = 0;
        jumps.delete();
      end
      "drain_report": drain_report();
      "drain_grace": begin
        c = 0;
        void'($sscanf(line, "%s %d %d %d", word, a, b, c));
        drain_floor = a;
        grace_minimum = b;
        grace_bank_minimum = c;
      end
      "drop_order": begin
        void'($sscanf(line, "%s %d %d %d", word, a, b, c));
        check_drop_order(a, 16'(b), 16'(c));
      end
      "figure": begin
        void'($sscanf(line, "%s %s", word, word));
        print_figure(word);
      end
      "tck": begin
        void'($sscanf(line, "%s %d", word, a));
        tck_on = a != 0;
      end
      "tap_reset": tap_reset();
      "tap_ir": begin
        void'($sscanf(line, "%s %h", word, data));
        tap_ir(data[3:0]);
      end
      "tap_dr": begin
        wide_mask = '1;
        void'($sscanf(line, "%s %d %h %h %h", word, a, wide_data, wide_expected, wide_mask));
        tap_dr_check(wide_data, a, wide_expected, wide_mask);
      end
      "bist": begin
        void'($sscanf(line, "%s %d", word, a));
        bist_command(2'(a));
      end
      "bist_wait": begin
        logic [16:0] status;
        void'($sscanf(line, "%s %d %h", word, a, data));
        bist_wait(a, status);
        if (status !== data[16:0])
          report_error($sformatf("MBIST_STATUS %h after BIST, expected %h", status, data[16:0]));
      end
      "fault": fault_command(line);
      "bist_busy": begin
        void'($sscanf(line, "%s %d", word, a));
        bist_wait_busy(a);
      end
      "call": begin
        a = 0;
        b = 0;
        c = 0;
        d = 0;
        void'($sscanf(line, "%s %s %d %d %d %d", word, word, a, b, c, d));
        run_case(word, a, b, c, d);
      end
      default: report_error({"unknown script command ", command});
    endcase
  endtask

  task automatic load_events(int file);
    string line;
    string kind;
    event_t item;
    int step, lane, seq, offset, phase;
    events.delete();
    forever begin
      if ($fgets(line, file) == 0) begin
        report_error("play block without its end");
        break;
      end
      void'($sscanf(line, "%s", kind));
      if (kind == "end")
        break;
      step = 0;
      lane = 0;
      seq = 0;
      offset = 0;
      phase = 0;
      void'($sscanf(line, "%s %d %d %d %d %d", kind, step, lane, seq, offset, phase));
      item.cycle = step;
      item.kind = byte'(kind[0]);
      item.lane = lane;
      item.seq = 16'(seq);
      item.offset = 5'(offset);
      item.phase = 7'(phase);
      events.push_back(item);
    end
  endtask

  task automatic print_figure(string name);
    case (name)
      "marker_interval_cycles": $display("FIGURE marker_interval_cycles %0d", marker_interval);
      "lost_markers": $display("FIGURE lost_markers %0d", lost_markers);
      "rx_to_result_cycles": begin
        if (probe_delay.size() == 0) begin
          report_error("no receive probe came out");
        end else begin
          $display("FIGURE rx_to_result_cycles %0d", probe_delay[0]);
          foreach (probe_delay[index])
            if (probe_delay[index] != 9)
              report_error($sformatf("receive probe %0d gave res_valid %0d cycles after rx_valid, 9 expected", index,
                                     probe_delay[index]));
        end
      end
      "traffic_start_ns": $display("FIGURE traffic_start_ns %0.0f", $realtime);
      "traffic_end_ns": $display("FIGURE traffic_end_ns %0.0f", $realtime);
      default: report_error({"unknown figure ", name});
    endcase
  endtask

endmodule
