// Sequences that need their own timing

localparam logic [15:0] REG_STATUS = 16'h0004;
localparam logic [15:0] REG_CTRL = 16'h0008;
localparam logic [15:0] REG_REF_LANE = 16'h000C;
localparam logic [15:0] REG_TIMEOUT = 16'h0010;
localparam logic [15:0] REG_LAT_BASE = 16'h0014;
localparam logic [15:0] REG_LAT_LIMIT = 16'h001C;
localparam logic [15:0] REG_FAIL = 16'h0024;
localparam logic [15:0] REG_ORPHAN = 16'h0140;

// Flags and results shared with forked processes live here, not in automatic variables.
bit          race_stop = 0;
longint      race_marker_cycle[LANE_SLOTS][$];
bit          case_started = 0;
bit          case_reset_done = 0;
logic [31:0] case_rdata;
logic        case_error;

task automatic stop_tck();
  tck_on = 0;
  @(negedge tck);
endtask

task automatic run_case(string name, int a, int b, int c, int d);
  case (name)
    "ready_race": ready_race(a);
    "rst_access": rst_access(a, b[15:0], c, d != 0);
    "status_across_rst": status_across_rst();
    "ahb_reset_race": ahb_reset_race(a, b[15:0], c, d != 0);
    "busy_readout": busy_readout(a, b);
    "trst_stopped_tck": trst_stopped_tck();
    "trst_in_shift": trst_in_shift();
    "trst_running_tck": trst_running_tck();
    "ahb_idle_busy": ahb_idle_busy();
    "burst": ahb_burst(b[15:0], a);
    "rdsum": read_sum(a, b);
    "tap_hold_start": tap_hold_start();
    "clear_ignores": clear_ignores(a != 0);
    "count_races": count_races(a);
    "status_quiet": status_quiet(a);
    "tap_pauses": tap_pauses();
    "bist_trst_sweep": bist_trst_sweep(a, b);
    "trst_after_bist": trst_after_bist(a, b);
    default: report_error({"unknown case ", name});
  endcase
endtask

// Receives on every lane in turn from the release of rst_n on, while AHB accesses run back to back.
// Markers before READY are ignored and those after it are orphans, so each lane's ORPHAN count
// must fit one first taken cycle shared by all lanes.
task automatic ready_race(int seq_base);
  longint start;
  longint last_error_address;
  longint first_ready_response;
  logic [31:0] data;
  logic [31:0] performed;
  bit seen_ready;
  int after_ready;
  int orphans[LANE_SLOTS];
  longint first_taken;
  bit consistent;

  performed = 0;
  seen_ready = 0;
  after_ready = 0;
  race_stop = 0;
  for (int lane = 0; lane < LANES; lane++)
    race_marker_cycle[lane].delete();
  first_ready_response = 0;
  last_error_address = 0;
  @(negedge clk);
  start = cycle + 1;
  fork
    begin
      int step = 0;
      while (!race_stop) begin
        int lane = step % LANES;
        rx_valid = '0;
        rx_valid[lane] = 1'b1;
        rx_seq[16*lane +: 16] = 16'(seq_base + step / LANES);
        rx_offset[5*lane +: 5] = 5'(step);
        rx_phase[7*lane +: 7] = 7'd127;
        race_marker_cycle[lane].push_back(cycle + 1);
        step++;
        @(negedge clk);
      end
      rx_valid = '0;
    end
  join_none

  for (int round = 1; round < 4000 && after_ready < 4; round++) begin
    bit ready_before;
    ready_before = seen_ready;
    ahb_clear();
    ahb_push(REG_LAT_BASE, 1'b1, 32'(round));
    ahb_push(REG_STATUS, 1'b0, 0);
    ahb_push(REG_LAT_BASE, 1'b0, 0);
    ahb_run();
    if (ahb_error[0] === 1'b0)
      performed = 32'(round);
    if (ahb_error[1] === 1'b0) begin
      if (ahb_rdata[1][0] !== 1'b1)
        report_error($sformatf("STATUS %h read with OKAY before READY", ahb_rdata[1]));
      if (!seen_ready)
        first_ready_response = cycle;
      seen_ready = 1;
    end else if (!seen_ready) begin
      last_error_address = cycle - longint'(($realtime - ahb_accept_time[1]) / clk_period_ns) - 1;
    end
    if (ahb_error[2] === 1'b0 && ahb_rdata[2] !== performed)
      report_error($sformatf("LAT_BASE read %h, last write performed was %h", ahb_rdata[2], performed));
    if (seen_ready)
      after_ready++;
    if (ready_before && any_error())
      report_error("ERROR response after READY");
  end
  if (!seen_ready)
    report_error("READY never seen after rst_n");
  repeat (64) @(negedge clk);
  race_stop = 1;
  repeat (200) @(posedge clk);

  for (int lane = 0; lane < LANES; lane++) begin
    reg_read(REG_ORPHAN + 16'(4 * lane), data);
    orphans[lane] = int'(data);
  end

  // The first taken cycle is the earliest marker cycle that reproduces every lane's count.
  consistent = 0;
  first_taken = 0;
  for (longint candidate = start; candidate <= first_ready_response + 1 && !consistent; candidate++) begin
    consistent = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      int taken = 0;
      foreach (race_marker_cycle[lane][index])
        if (race_marker_cycle[lane][index] >= candidate)
          taken++;
      if (taken != orphans[lane])
        consistent = 0;
    end
    if (consistent)
      first_taken = candidate;
  end
  if (!consistent) begin
    report_error("ORPHAN counts fit no single first cycle at or before the first READY response");
    for (int lane = 0; lane < LANES; lane++)
      say($sformatf("  lane %0d: %0d orphans of %0d receives", lane, orphans[lane], race_marker_cycle[lane].size()));
  end else begin
    say($sformatf("markers taken from cycle %0d, %0d cycles after release; READY answered at %0d", first_taken,
                  first_taken - start, first_ready_response));
    if (first_taken < last_error_address - 16)
      report_error($sformatf("markers taken from cycle %0d, before an access at %0d got ERROR", first_taken,
                             last_error_address));
  end
endtask

// Start an access and assert rst_n a given time after its address phase.
// A read must return its register's value with OKAY, or end with ERROR.
task automatic rst_access(int delay_ps, logic [15:0] address, logic [31:0] value, bit write);
  fork
    ahb_single(address, write, value, 3'd2, case_rdata, case_error);
    begin
      @(posedge hclk iff (hsel === 1'b1 && htrans === HTRANS_NONSEQ && hreadyout === 1'b1));
      #(delay_ps * 1ps);
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
    end
  join
  reset_shadows();
  clear_observed();
  for (int lane = 0; lane < LANES; lane++)
    flag_deadline[lane] = 0;
  if (!write && case_error === 1'b0 && case_rdata !== value)
    report_error($sformatf("read of %h across rst_n returned %h with OKAY, register held %h", address, case_rdata,
                           value));
  say($sformatf("rst_n %0d ps after the address phase of a %s: %s", delay_ps, choose(write, "write", "read"),
                choose(case_error, "ERROR", "OKAY")));
endtask

// MBIST_STATUS read again and again across rst_n after a passing BIST: once done has fallen it must
// not come back, and the status must settle at no result.
task automatic status_across_rst();
  logic [63:0] status;
  bit fallen;
  fallen = 0;
  case_reset_done = 0;
  tap_ir(IR_MBIST_STATUS);
  fork
    begin
      repeat (1000) @(negedge clk);
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      reset_shadows();
      clear_observed();
      case_reset_done = 1;
    end
  join_none
  for (int index = 0; index < 10; index++) begin
    tap_dr(0, 17, status);
    if (index == 0 && status[16:0] !== MBIST_PASSED)
      report_error($sformatf("MBIST_STATUS %h before rst_n, expected a pass", status[16:0]));
    if (status[1] !== 1'b1)
      fallen = 1;
    else if (fallen)
      report_error($sformatf("MBIST_STATUS shows done again after rst_n (%h)", status[16:0]));
    if (status[1] === 1'b1 && status[16:3] === 14'd0 && case_reset_done && index > 5)
      report_error($sformatf("MBIST_STATUS shows a pass long after rst_n (%h)", status[16:0]));
  end
  if (!fallen)
    report_error("MBIST_STATUS kept done across rst_n");
  if (status[16:0] !== MBIST_CLEARED)
    report_error($sformatf("MBIST_STATUS %h after rst_n, expected %h", status[16:0], MBIST_CLEARED));
endtask

// hresetn while the clk side still serves access A. The accesses right after the release must get
// their own answers: a write of TIMEOUT, a read of it, and a read of LAT_LIMIT.
task automatic ahb_reset_race(int delay_cycles, logic [15:0] first_address, logic [31:0] value, bit first_write);
  logic [31:0] old_timeout;
  old_timeout = 0;
  wait (!ahb_busy);
  ahb_busy = 1;
  @(negedge hclk);
  hsel = 1'b1;
  haddr = first_address;
  hwrite = first_write;
  hsize = 3'd2;
  htrans = HTRANS_NONSEQ;
  @(posedge hclk iff hreadyout === 1'b1);
  @(negedge hclk);
  hsel = 1'b0;
  htrans = HTRANS_IDLE;
  hwdata = ~value;
  repeat (delay_cycles) @(negedge hclk);

  // reset with a transfer on the bus that must not be taken
  hresetn = 1'b0;
  hsel = 1'b1;
  haddr = REG_REF_LANE;
  hwrite = 1'b1;
  htrans = HTRANS_NONSEQ;
  @(negedge hclk);
  hwdata = 32'h0000_000F;
  @(negedge hclk);
  hsel = 1'b0;
  htrans = HTRANS_IDLE;
  hwrite = 1'b0;
  @(posedge hclk);
  ahb_busy = 0;

  ahb_clear();
  ahb_push(REG_TIMEOUT, 1'b1, value);
  ahb_push(REG_TIMEOUT, 1'b0, 0);
  ahb_push(REG_LAT_LIMIT, 1'b0, 0);
  fork
    begin
      @(negedge hclk);
      hresetn = 1'b1;
    end
    ahb_run();
  join
  if (ahb_accept_time.size() == 0 || ahb_accept_time[0] > $realtime)
    report_error("no transfer taken after hresetn");
  if (any_error())
    report_error("ERROR response to the accesses after hresetn");
  if (ahb_rdata[1] !== value)
    report_error($sformatf("TIMEOUT read %h after hresetn, %h written just before", ahb_rdata[1], value));
  if (ahb_rdata[2] !== shadow_lat_limit)
    report_error($sformatf("LAT_LIMIT read %h after hresetn, expected %h", ahb_rdata[2], shadow_lat_limit));
  say($sformatf("hresetn %0d hclk cycles into a %s of %h: later accesses answered correctly", delay_cycles,
                choose(first_write, "write", "read"), first_address));
endtask

// Histogram reads between STATUS reads while a clear (mode 0) or a BIST (mode 1) runs.
// A read bracketed by two STATUS reads that both show the analyzer not running must end with ERROR.
task automatic busy_readout(int mode, int lane);
  logic [31:0] status_before;
  logic [31:0] status_after;
  logic [31:0] data;
  logic error;
  bit seen_busy;
  bit seen_error;
  bit seen_phase;
  int rounds;
  int stopped_reads;
  int phase_reads;
  stopped_reads = 0;
  phase_reads = 0;
  seen_busy = 0;
  seen_error = 0;
  seen_phase = 0;
  case_started = 0;
  if (mode == 1) begin
    fork
      begin
        bist_command(2'b01);
        case_started = 1;
      end
    join_none
  end
  status_after = 1;
  for (rounds = 0; rounds < 3000; rounds++) begin
    if (mode == 0 && rounds == 2) begin
      reg_write(REG_CTRL, 32'h1);
      case_started = 1;
    end
    status_before = status_after;
    ahb_single(16'h4000 + 16'(1024 * lane), 1'b0, 0, 3'd2, data, error);
    reg_read(REG_STATUS, status_after);
    if (status_after[0] === 1'b0) begin
      seen_busy = 1;
      stopped_reads++;
    end
    if (status_after[mode == 1 ? 3 : 1] === 1'b1) begin
      seen_phase = 1;
      phase_reads++;
    end
    if (status_before[0] === 1'b0 && status_after[0] === 1'b0) begin
      if (error !== 1'b1)
        report_error($sformatf("histogram read with OKAY (%h) while STATUS showed %h then %h", data, status_before,
                               status_after));
      else
        seen_error = 1;
    end
    if (mode == 1 && status_after[3] === 1'b1 && status_after[0] === 1'b1)
      report_error($sformatf("STATUS %h shows READY during BIST", status_after));
    if (case_started && seen_busy && status_after[0] === 1'b1)
      break;
  end
  if (!seen_busy || !seen_error)
    report_error($sformatf("no ERROR seen on readout during the %s", choose(mode == 1, "BIST", "clear")));
  if (!seen_phase)
    report_error($sformatf("STATUS never showed %s", choose(mode == 1, "BIST", "CLEARING")));

  // BIST takes some 5,200 of the cycles in which the analyzer is stopped, so most reads must show it.
  if (mode == 1 && 2 * phase_reads <= stopped_reads)
    report_error($sformatf("STATUS showed BIST in %0d of the %0d reads while stopped", phase_reads, stopped_reads));
  wait (!tap_busy);
  say($sformatf("readout during the %s: ERROR while it ran, READY after %0d reads, %0d of %0d showing it",
                choose(mode == 1, "BIST", "clear"), rounds, phase_reads, stopped_reads));
endtask

// Keep TMS high while tck is stopped, so that the first edge after the restart shows Test-Logic-Reset.
task automatic tap_restart_idcode();
  logic [63:0] data_out;
  logic out_bit;
  tms = 1'b1;
  tdi = 1'b0;
  tck_on = 1;
  @(posedge tck);
  // One (stays in Test-Logic-Reset), zero (idle), one, zero, zero (Shift-DR); IDCODE is selected.
  tap_steps(32'b00101, 5);
  data_out = 0;
  for (int i = 0; i < 32; i++) begin
    tap_step(i == 31, 1'b0, out_bit);
    data_out[i] = out_bit;
  end
  tap_steps(32'b01, 2);
  if (data_out[31:0] !== IDCODE_VALUE)
    report_error($sformatf("IDCODE %h from the first tck edges after trst_n, expected %h", data_out[31:0],
                           IDCODE_VALUE));
endtask

// trst_n with tck stopped during BIST: BIST stops at once, its results clear, and no start is left over.
task automatic trst_stopped_tck();
  logic [31:0] data;
  longint pulse;
  longint stopped;
  wait (!tap_busy);
  tms = 1'b1;
  stop_tck();
  #55;
  trst_n = 1'b0;
  pulse = cycle;
  #35;
  trst_n = 1'b1;
  stopped = 0;
  for (int tries = 0; tries < 400 && stopped == 0; tries++) begin
    reg_read(REG_STATUS, data);
    if (data[3] === 1'b0)
      stopped = cycle;
  end
  if (stopped == 0 || stopped - pulse > 1500)
    report_error($sformatf("BIST still running %0d cycles after trst_n with tck stopped", cycle - pulse));
  else
    say($sformatf("BIST stopped within %0d cycles of trst_n", stopped - pulse));
  wait_ready(3000);
  #300;
  tap_restart_idcode();
endtask

// trst_n in the middle of a BYPASS shift puts the TAP in Test-Logic-Reset with IDCODE selected.
task automatic trst_in_shift();
  logic out_bit;
  tap_ir(IR_BYPASS);
  tap_steps(32'b001, 3);
  for (int i = 0; i < 5; i++)
    tap_step(1'b0, 1'b1, out_bit);
  @(negedge tck);
  #3;
  tms = 1'b1;
  trst_n = 1'b0;
  #4;
  trst_n = 1'b1;
  stop_tck();
  #30;
  tap_restart_idcode();
endtask

// trst_n held low across tck edges with TMS low: the TAP must stay in Test-Logic-Reset.
task automatic trst_running_tck();
  @(negedge tck);
  trst_n = 1'b0;
  tms = 1'b0;
  repeat (6) @(negedge tck);
  tms = 1'b1;
  stop_tck();
  #5;
  trst_n = 1'b1;
  #30;
  tap_restart_idcode();
endtask

// IDLE and BUSY transfers get a zero-wait OKAY.
task automatic ahb_idle_busy();
  wait (!ahb_busy);
  ahb_busy = 1;
  for (int index = 0; index < 4; index++) begin
    @(negedge hclk);
    hsel = 1'b1;
    haddr = REG_LAT_BASE;
    hwrite = index[0];
    hsize = 3'd2;
    htrans = index[1] ? HTRANS_BUSY : HTRANS_IDLE;
    hwdata = 32'hDEAD_0000 | index;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report_error($sformatf("%s transfer not answered with a zero-wait OKAY",
                             choose(index[1], "BUSY", "IDLE")));
  end
  ahb_busy = 0;
endtask

// An incrementing burst of reads over the configuration registers, beat by beat.
task automatic ahb_burst(logic [15:0] address, int beats);
  logic [31:0] single[$];
  logic [31:0] data;
  for (int beat = 0; beat < beats; beat++) begin
    reg_read(address + 16'(4 * beat), data);
    single.push_back(data);
  end
  ahb_clear();
  for (int beat = 0; beat < beats; beat++)
    ahb_push(address + 16'(4 * beat), 1'b0, 0, 3'd2, beat == 0 ? HTRANS_NONSEQ : HTRANS_SEQ);
  ahb_run();
  for (int beat = 0; beat < beats; beat++)
    if (ahb_error[beat] !== 1'b0 || ahb_rdata[beat] !== single[beat])
      report_error($sformatf("burst beat %0d at %h gave %h (error %b), single read gave %h", beat,
                             address + 16'(4 * beat), ahb_rdata[beat], ahb_error[beat], single[beat]));

  // write the same values back as a burst and read them again
  ahb_clear();
  for (int beat = 0; beat < beats; beat++)
    ahb_push(address + 16'(4 * beat), 1'b1, single[beat], 3'd2, beat == 0 ? HTRANS_NONSEQ : HTRANS_SEQ);
  ahb_run();
  if (any_error())
    report_error("ERROR response in a write burst");
  for (int beat = 0; beat < beats; beat++)
    reg_check(address + 16'(4 * beat), single[beat]);
endtask

// Sum of one lane's ORPHAN, OVERRUN and DROP: every marker of an overrun burst ends in one of them.
task automatic read_sum(int lane, int total);
  logic [31:0] orphan;
  logic [31:0] overrun;
  logic [31:0] drop;
  reg_read(16'h0140 + 16'(4 * lane), orphan);
  reg_read(16'h01C0 + 16'(4 * lane), overrun);
  reg_read(16'h0100 + 16'(4 * lane), drop);
  if (orphan + overrun + drop != total)
    report_error($sformatf("lane %0d: %0d orphans, %0d overruns and %0d drops, %0d markers sent", lane, orphan,
                           overrun, drop, total));
  if (overrun == 0)
    report_error($sformatf("lane %0d: no overrun counted from a burst of markers one cycle apart", lane));
endtask

// Shift a BIST start and park in Pause-DR, so that its update can be placed inside a clear.
task automatic tap_hold_start();
  logic out_bit;
  tap_ir(IR_MBIST_CTRL);
  wait (!tap_busy);
  tap_busy = 1;
  tap_steps(32'b001, 3);
  tap_step(1'b0, 1'b1, out_bit);
  tap_step(1'b1, 1'b0, out_bit);
  tap_step(1'b0, 1'b0, out_bit);
endtask

// During the clear that CLEAR_MEM started, a second CLEAR_MEM and the parked BIST start must both be
// ignored: READY rises once and stays, and no BIST runs. With outside set, the start is updated at
// once with no clear running, which the checks must see as a BIST that runs.
task automatic clear_ignores(bit outside);
  logic [31:0] status;
  logic [63:0] mbist;
  bit clearing;
  clearing = 0;
  for (int tries = 0; tries < 200 && !clearing && !outside; tries++) begin
    reg_read(REG_STATUS, status);
    clearing = status[1] === 1'b1;
  end
  if (!clearing && !outside)
    report_error("STATUS never showed CLEARING after CLEAR_MEM");

  // update the BIST start and write CLEAR_MEM together
  fork
    if (!outside)
      reg_write(REG_CTRL, 32'h1);
    begin
      tap_steps(32'b011, 3);
      tap_busy = 0;
    end
  join
  if (!outside) begin
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0)
      report_error($sformatf("clear already over (STATUS %h), so the requests were not placed inside it", status));
  end
  wait_ready(3000);

  status_quiet(40);
  tap_ir(IR_MBIST_STATUS);
  tap_dr(0, 17, mbist);
  if (mbist[1:0] !== 2'b00)
    report_error($sformatf("MBIST_STATUS %h: a BIST start during a clear was not ignored", mbist[16:0]));
  say($sformatf("CLEAR_MEM and a BIST start during a clear ignored (MBIST_STATUS %h)", mbist[16:0]));
endtask

// A request ignored during a clear or BIST must leave nothing to run after it: READY stays.
task automatic status_quiet(int reads);
  logic [31:0] status;
  for (int index = 0; index < reads; index++) begin
    reg_read(REG_STATUS, status);
    if (status[3:0] !== 4'b0001)
      report_error($sformatf("STATUS %h after the clear: a request made before it ended was not ignored", status));
  end
endtask

// One orphan receive in every cycle, on the lanes in turn, so that some lane's counter and flag
// change in the very cycle of any clear. FAIL clears must leave that lane's flag set, so fail_flag
// never falls to all zeros. CLEAR_COUNT must leave every counter at 0 plus the orphans that
// arrived after it.
task automatic count_races(int seq_base);
  logic [31:0] data;
  longint issue_cycle;
  longint done_cycle;
  int kept;
  int after_issue;
  int after_done;
  bit all_low;

  race_stop = 0;
  for (int lane = 0; lane < LANES; lane++)
    race_marker_cycle[lane].delete();
  @(negedge clk);
  fork
    begin
      int step = 0;
      while (!race_stop) begin
        int lane = step % LANES;
        rx_valid = '0;
        rx_valid[lane] = 1'b1;
        rx_seq[16*lane +: 16] = 16'(seq_base + step / LANES);
        rx_offset[5*lane +: 5] = 5'(step);
        rx_phase[7*lane +: 7] = 7'd127;
        race_marker_cycle[lane].push_back(cycle + 1);
        step++;
        @(negedge clk);
      end
      rx_valid = '0;
    end
  join_none
  repeat (1200) @(negedge clk);

  // FAIL clears against sets
  kept = 0;
  for (int trial = 0; trial < 8; trial++) begin
    repeat (40) @(negedge clk);
    if (fail_flag !== {LANES{1'b1}})
      report_error($sformatf("fail_flag %h with an orphan on every lane in the last 40 cycles", fail_flag));
    all_low = 0;
    case_started = 0;
    fork
      begin
        reg_write(REG_FAIL, {32{1'b1}});
        repeat (30) @(negedge clk);
        case_started = 1;
      end
      while (!case_started) begin
        @(negedge clk);
        if (fail_flag === '0)
          all_low = 1;
      end
    join
    if (!all_low)
      kept++;
  end
  if (kept == 0)
    report_error("every FAIL clear took all flags low, so a set in the cycle of the clear was lost");
  say($sformatf("FAIL cleared during orphans: a flag kept in %0d of 8 clears", kept));

  // CLEAR_COUNT against increments
  issue_cycle = cycle;
  reg_write(REG_CTRL, 32'h2);
  done_cycle = cycle;
  repeat (60) @(negedge clk);
  race_stop = 1;
  repeat (200) @(negedge clk);
  for (int lane = 0; lane < LANES; lane++) begin
    after_issue = 0;
    after_done = 0;
    foreach (race_marker_cycle[lane][index]) begin
      if (race_marker_cycle[lane][index] >= issue_cycle - 16)
        after_issue++;
      if (race_marker_cycle[lane][index] > done_cycle)
        after_done++;
    end
    reg_read(REG_ORPHAN + 16'(4 * lane), data);
    if (int'(data) > after_issue || int'(data) < after_done)
      report_error($sformatf("ORPHAN[%0d] %0d after CLEAR_COUNT during orphans, %0d to %0d expected", lane, data,
                             after_done, after_issue));
  end
  say($sformatf("CLEAR_COUNT during orphans: counts restarted from 0 (write from cycle %0d to %0d)", issue_cycle,
                done_cycle));
endtask

// repeated text
function automatic string repeat_text(string text, int count);
  string result = "";
  for (int i = 0; i < count; i++)
    result = {result, text};
  return result;
endfunction

// Step the TAP on a TMS string (first step first) and collect TDO in the steps marked by shift.
task automatic tap_walk(string tms_bits, logic [63:0] tdi_bits, string shift, output logic [63:0] data_out);
  logic out_bit;
  int bit_index;
  if (shift.len() != tms_bits.len())
    report_error($sformatf("TAP walk of %0d steps with %0d shift marks", tms_bits.len(), shift.len()));
  bit_index = 0;
  data_out = 0;
  for (int i = 0; i < tms_bits.len(); i++) begin
    tap_step(tms_bits[i] == "1", tdi_bits[bit_index], out_bit);
    if (shift[i] == "s") begin
      data_out[bit_index] = out_bit;
      bit_index++;
    end
  end
endtask

// Scans through Pause-IR and Pause-DR, and captures left at once, from Run-Test/Idle back to it.
// A paused scan must shift on where it stopped, and a capture left with no shift must keep its value.
task automatic tap_pauses();
  logic [63:0] data_out;
  wait (!tap_busy);
  tap_busy = 1;

  // load IDCODE in two halves around Pause-IR
  tap_walk("11000100100110", {60'd0, IR_IDCODE}, "____ss____ss__", data_out);
  if (data_out[3:0] !== 4'b0001)
    report_error($sformatf("Capture-IR across Pause-IR gave %b, expected 0001", data_out[3:0]));

  // read IDCODE in two parts around Pause-DR
  tap_walk({"100", repeat_text("0", 9), "1", "0010", repeat_text("0", 21), "1", "10"}, 0,
           {"___", repeat_text("s", 10), "____", repeat_text("s", 22), "__"}, data_out);
  if (data_out[31:0] !== IDCODE_VALUE)
    report_error($sformatf("IDCODE read across Pause-DR gave %h, expected %h", data_out[31:0], IDCODE_VALUE));

  // leave Capture-DR at once, then shift the captured value after a pause
  tap_walk({"101010", repeat_text("0", 31), "1", "10"}, 0, {"______", repeat_text("s", 32), "__"}, data_out);
  if (data_out[31:0] !== IDCODE_VALUE)
    report_error($sformatf("IDCODE shifted after Capture-DR, Exit1-DR and Pause-DR gave %h", data_out[31:0]));

  // leave Capture-IR at once, so the captured 0001 is loaded and selects BYPASS
  tap_walk("110110", 0, "______", data_out);
  tap_walk({"100", repeat_text("0", 8), "1", "10"}, 64'h0AB, {"___", repeat_text("s", 9), "__"}, data_out);
  if (data_out[8:0] !== 9'h156)
    report_error($sformatf("BYPASS after an IR capture with no shift gave %h, expected 156", data_out[8:0]));

  // load MBIST_STATUS and update it from Pause-IR through Exit2-IR
  tap_walk("110000010110", {60'd0, IR_MBIST_STATUS}, "____ssss____", data_out);
  tap_busy = 0;
  tap_dr_check(0, 17, {47'd0, MBIST_CLEARED}, 64'h1FFFF);
endtask

// Two-cycle trst_n pulses at every other clk cycle from a BIST start's update on, so that some pulse meets
// each step of the run state on the way into the march. Each must stop the BIST at once and leave no result.
task automatic bist_trst_sweep(int first_delay, int last_delay);
  logic [16:0] status;
  tap_reset();
  for (int delay = first_delay; delay <= last_delay; delay += 2) begin
    bist_command(2'b01);
    repeat (delay) @(posedge clk);
    @(negedge clk);
    trst_n = 1'b0;
    repeat (2) @(negedge clk);
    trst_n = 1'b1;
    wait_ready(1000);

    // leave Test-Logic-Reset for Run-Test/Idle
    tap_steps(32'b0, 1);
  end
  bist_status(status);
  if (status !== MBIST_CLEARED)
    report_error($sformatf("MBIST_STATUS %h after the trst_n pulses, expected %h", status, MBIST_CLEARED));
  say($sformatf("trst_n pulses %0d to %0d cycles after a BIST start each stopped it", first_delay, last_delay));
endtask

// A TAP reset after a finished BIST, with clk stopped (mode 0) or as a 0.3 ns pulse that no clk edge samples
// (mode 1). Neither may start a BIST, so STATUS must read READY for the whole window and the memories keep
// their contents.
task automatic trst_after_bist(int mode, int window);
  logic [31:0] status;
  logic [16:0] mbist;
  longint start;
  wait (!tap_busy);
  if (mode == 0) begin
    // stop clk, hold trst_n low 100 ns, release it on a tck edge and restart clk 40 ns later
    @(posedge clk);
    clk_on = 0;
    @(negedge clk);
    #20;
    trst_n = 1'b0;
    #100;
    @(posedge tck);
    trst_n = 1'b1;
    #40;
    clk_on = 1;
  end else begin
    // pulse trst_n between a rising and a falling clk edge
    @(posedge clk);
    #0.1;
    trst_n = 1'b0;
    #0.3;
    trst_n = 1'b1;
  end

  // watch STATUS through the window
  start = cycle;
  while (cycle - start < window) begin
    reg_read(REG_STATUS, status);
    if (status[3:0] !== 4'b0001) begin
      report_error($sformatf("STATUS %h %0d cycles after a TAP reset %s, READY expected", status, cycle - start,
                             choose(mode == 0, "with clk stopped", "between two clk edges")));
      bist_status(mbist);
      say($sformatf("MBIST_STATUS %h", mbist));

      // let a BIST that started run out, so that the later checks read the memories
      wait_ready(9000);
      break;
    end
  end
  bist_status(mbist);
  say($sformatf("TAP reset %s: STATUS watched for %0d cycles, MBIST_STATUS %h",
                choose(mode == 0, "with clk stopped", "between two clk edges"), cycle - start, mbist));
endtask
