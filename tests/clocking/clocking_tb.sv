// Clock structure testbench
`timescale 1ns/1ps

module clocking_tb;

  localparam realtime CORE_HIGH = 0.555;
  localparam realtime CORE_LOW = 0.556;
  localparam realtime CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam realtime SCAN_HALF = 2.5;
  localparam realtime SCAN_START = 1.3;
  localparam realtime SLOT = 5.0;
  localparam realtime CYCLE = 10.0;
  localparam realtime PHASE_STEP = 2.5;
  localparam realtime TOLERANCE = 0.002;

  // Sample tap levels this far into each clk_core half
  localparam realtime LEVEL_DELAY = 0.25;

  localparam int TAPS = 5;
  localparam int TOP = 4;
  localparam int PLAIN_GATE = 5;
  localparam int INVERSE_GATE = 10;
  localparam int CORE_CLOCK = 15;
  localparam int SCAN_CLOCK = 16;
  localparam int ROOT_CLOCK = 17;
  localparam int SLOT_MARKER = 18;
  localparam int SHIFT_ENABLE = 19;
  localparam int SIGNALS = 20;
  localparam int DEPTH = 8192;

  localparam int SESSIONS = 2;
  localparam int CYCLES = 256;
  localparam int KIND_ENTRY = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_SHIFT = 2;
  localparam int KIND_DRAIN = 3;
  localparam int KIND_CAPTURE = 4;

  localparam int FUNCTION_WINDOW = 100;
  localparam int FOLLOW_WINDOW = 30;
  localparam int SETTLE_ALLOWANCE = 10;
  localparam int EXIT_EDGES = 3;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_slot;
  logic shift_enable;
  logic root_clk;
  logic top_clk;
  logic [3:0] row_clk;

  clocking_harness harness (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_slot(scan_slot),
    .shift_enable(shift_enable),
    .root_clk(root_clk),
    .top_clk(top_clk),
    .row_clk(row_clk)
  );

  // Run both clocks free and unrelated
  initial begin
    #0.4;
    forever begin
      clk_core = 1'b1;
      #CORE_HIGH;
      clk_core = 1'b0;
      #CORE_LOW;
    end
  end

  initial begin
    #SCAN_START;
    forever begin
      scan_clk = 1'b1;
      #SCAN_HALF;
      scan_clk = 1'b0;
      #SCAN_HALF;
    end
  end

  // Collect the watched nets, taps first
  logic [SIGNALS-1:0] watched;

  assign watched[TAPS-1:0] = {top_clk, row_clk};
  assign watched[PLAIN_GATE+:TAPS] = {
    harness.u_tap_top.plain_clk,
    harness.u_tap_row3.plain_clk,
    harness.u_tap_row2.plain_clk,
    harness.u_tap_row1.plain_clk,
    harness.u_tap_row0.plain_clk
  };
  assign watched[INVERSE_GATE+:TAPS] = {
    harness.u_tap_top.inverse_clk,
    harness.u_tap_row3.inverse_clk,
    harness.u_tap_row2.inverse_clk,
    harness.u_tap_row1.inverse_clk,
    harness.u_tap_row0.inverse_clk
  };
  assign watched[CORE_CLOCK] = clk_core;
  assign watched[SCAN_CLOCK] = scan_clk;
  assign watched[ROOT_CLOCK] = root_clk;
  assign watched[SLOT_MARKER] = scan_slot;
  assign watched[SHIFT_ENABLE] = shift_enable;

  // Log every change with the shift enable seen at that moment. The
  // controller updates its outputs in the nonblocking region, so the value
  // read here is the one a scan flop samples at the same edge.
  realtime change_time [SIGNALS][DEPTH];
  logic change_value [SIGNALS][DEPTH];
  logic change_before [SIGNALS][DEPTH];
  logic change_shift [SIGNALS][DEPTH];
  int changes [SIGNALS];
  logic last_value [SIGNALS];

  for (genvar index = 0; index < SIGNALS; index++) begin : g_watch
    always @(watched[index]) begin
      if (changes[index] >= DEPTH) begin
        $fatal(1, "change log of signal %0d is full", index);
      end
      change_time[index][changes[index]] = $realtime;
      change_value[index][changes[index]] = watched[index];
      change_before[index][changes[index]] = last_value[index];
      change_shift[index][changes[index]] = shift_enable;
      last_value[index] = watched[index];
      changes[index]++;
    end
  end

  // Log shift cycles and scan_en samples in test mode
  realtime cycle_start [CYCLES];
  logic cycle_sample [CYCLES];
  int cycle_kind [CYCLES];
  int cycles = 0;
  int session = -1;
  int session_first [SESSIONS];
  int session_end [SESSIONS];
  realtime entry_time [SESSIONS];
  realtime drop_time [SESSIONS];

  always @(posedge scan_slot) begin
    if (test_mode && session >= 0) begin
      cycle_start[cycles] = $realtime;
      cycle_sample[cycles] = scan_en;
      cycles++;
    end
  end

  // Count results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  function automatic string tap_name(input int tap);
    case (tap)
      0: return "row0";
      1: return "row1";
      2: return "row2";
      3: return "row3";
      default: return "top";
    endcase
  endfunction

  function automatic string signal_name(input int signal);
    case (signal)
      CORE_CLOCK: return "clk_core";
      SLOT_MARKER: return "scan_slot";
      SHIFT_ENABLE: return "shift enable";
      default: return tap_name(signal);
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_ENTRY: return "entry";
      KIND_IDLE: return "idle";
      KIND_SHIFT: return "shift";
      KIND_DRAIN: return "drain";
      default: return "capture";
    endcase
  endfunction

  function automatic string kind_letter(input int kind);
    case (kind)
      KIND_ENTRY: return "E";
      KIND_IDLE: return "I";
      KIND_SHIFT: return "S";
      KIND_DRAIN: return "D";
      default: return "C";
    endcase
  endfunction

  function automatic bit near(input realtime value, input realtime expected);
    return value - expected < TOLERANCE && expected - value < TOLERANCE;
  endfunction

  function automatic bit is_rise(input int signal, input int n);
    return change_before[signal][n] === 1'b0 && change_value[signal][n] === 1'b1;
  endfunction

  function automatic bit is_fall(input int signal, input int n);
    return change_before[signal][n] === 1'b1 && change_value[signal][n] === 1'b0;
  endfunction

  function automatic bit in_window(input realtime at, input realtime from, input realtime window_end);
    return at > from - TOLERANCE && at < window_end - TOLERANCE;
  endfunction

  // Find the first rise in a window, or -1
  function automatic int first_rise(input int signal, input realtime from, input realtime window_end);
    for (int n = 0; n < changes[signal]; n++) begin
      if (in_window(change_time[signal][n], from, window_end) && is_rise(signal, n)) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Find the first fall in a window, or -1
  function automatic int first_fall(input int signal, input realtime from, input realtime window_end);
    for (int n = 0; n < changes[signal]; n++) begin
      if (in_window(change_time[signal][n], from, window_end) && is_fall(signal, n)) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Find the last rise before a time, or -1
  function automatic int last_rise(input int signal, input realtime limit);
    int found = -1;
    for (int n = 0; n < changes[signal]; n++) begin
      if (change_time[signal][n] < limit - TOLERANCE && is_rise(signal, n)) begin
        found = n;
      end
    end
    return found;
  endfunction

  function automatic int last_fall(input int signal, input realtime limit);
    int found = -1;
    for (int n = 0; n < changes[signal]; n++) begin
      if (change_time[signal][n] < limit - TOLERANCE && is_fall(signal, n)) begin
        found = n;
      end
    end
    return found;
  endfunction

  function automatic int count_rises(input int signal, input realtime from, input realtime window_end);
    int count = 0;
    for (int n = 0; n < changes[signal]; n++) begin
      if (in_window(change_time[signal][n], from, window_end) && is_rise(signal, n)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int count_changes(input int signal, input realtime from, input realtime window_end);
    int count = 0;
    for (int n = 0; n < changes[signal]; n++) begin
      if (in_window(change_time[signal][n], from, window_end)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic level_at(input int signal, input realtime at);
    logic level = 1'bx;
    for (int n = 0; n < changes[signal]; n++) begin
      if (change_time[signal][n] <= at) begin
        level = change_value[signal][n];
      end
    end
    return level;
  endfunction

  // Measure a pulse from its rise to the next change
  function automatic realtime width_of(input int signal, input int n);
    if (n + 1 < changes[signal]) begin
      return change_time[signal][n + 1] - change_time[signal][n];
    end
    return -1.0;
  endfunction

  // Time of rise k of clk_core after a time
  function automatic realtime core_rise_after(input realtime from, input int k);
    int seen = 0;
    for (int n = 0; n < changes[CORE_CLOCK]; n++) begin
      if (change_time[CORE_CLOCK][n] > from && is_rise(CORE_CLOCK, n)) begin
        if (seen == k) begin
          return change_time[CORE_CLOCK][n];
        end
        seen++;
      end
    end
    return -1.0;
  endfunction

  // Find the first change at or after a time
  function automatic int first_change(input int signal, input realtime from);
    for (int n = 0; n < changes[signal]; n++) begin
      if (change_time[signal][n] > from - TOLERANCE) begin
        return n;
      end
    end
    return changes[signal];
  endfunction

  // Compare every change of a net with a reference clock in a window
  task automatic compare_edges(
    input int signal,
    input int reference,
    input realtime from,
    input realtime window_end,
    output bit ok,
    output string detail
  );
    int expected;
    int observed;
    int reference_first;
    int signal_first;

    expected = count_changes(reference, from, window_end);
    observed = count_changes(signal, from, window_end);
    reference_first = first_change(reference, from);
    signal_first = first_change(signal, from);

    ok = expected == observed;
    detail = $sformatf("%0d edges against %0d", observed, expected);
    for (int k = 0; k < expected && k < observed; k++) begin
      if (!near(change_time[signal][signal_first + k], change_time[reference][reference_first + k])
          || change_value[signal][signal_first + k] !== change_value[reference][reference_first + k]) begin
        ok = 1'b0;
        detail = $sformatf("%s, first mismatch at %0.3f ns against %0.3f ns", detail,
          change_time[signal][signal_first + k], change_time[reference][reference_first + k]);
        break;
      end
    end
  endtask

  // Find the clk_core rise from which a tap matches clk_core in both halves
  // of every cycle to the end of the window
  task automatic follow_start(
    input int tap,
    input realtime from,
    input int edges,
    output int first,
    output int mismatches
  );
    realtime rise;

    first = 0;
    mismatches = 0;
    for (int k = 0; k < edges; k++) begin
      rise = core_rise_after(from, k);
      if (level_at(tap, rise + LEVEL_DELAY) !== 1'b1
          || level_at(tap, rise + CORE_HIGH + LEVEL_DELAY) !== 1'b0) begin
        mismatches++;
        first = k + 1;
      end
    end
  endtask

  // Check a window of functional clocking
  task automatic check_functional(input string label, input realtime from, input realtime window_end);
    bit ok;
    string detail;
    int inverse_pulses = 0;

    $display("%s: %0.3f to %0.3f ns, %0d clk_core rises", label, from, window_end,
      count_rises(CORE_CLOCK, from, window_end));

    compare_edges(ROOT_CLOCK, CORE_CLOCK, from, window_end, ok, detail);
    check(ok, {label, ": root clock is clk_core"}, detail);

    for (int tap = 0; tap < TAPS; tap++) begin
      compare_edges(tap, CORE_CLOCK, from, window_end, ok, detail);
      check(ok, {label, ": ", tap_name(tap), " tap is clk_core"}, detail);
    end

    for (int tap = 0; tap < TAPS; tap++) begin
      inverse_pulses += count_rises(INVERSE_GATE + tap, from, window_end);
    end
    check(inverse_pulses == 0, {label, ": inverse gates shut"}, $sformatf("%0d pulses", inverse_pulses));

    check(level_at(SHIFT_ENABLE, from) === 1'b0 && count_changes(SHIFT_ENABLE, from, window_end) == 0,
      {label, ": shift enable low"},
      $sformatf("level %b, %0d changes", level_at(SHIFT_ENABLE, from), count_changes(SHIFT_ENABLE, from, window_end)));

    check(level_at(SLOT_MARKER, from) === 1'b0 && count_changes(SLOT_MARKER, from, window_end) == 0,
      {label, ": scan_slot low"},
      $sformatf("level %b, %0d changes", level_at(SLOT_MARKER, from), count_changes(SLOT_MARKER, from, window_end)));
  endtask

  // Derive each cycle's kind from the samples by the tester protocol
  task automatic classify_cycles(input int number);
    int first;
    int kind;

    first = session_first[number];
    cycle_kind[first] = KIND_ENTRY;
    for (int n = first + 1; n < session_end[number]; n++) begin
      kind = cycle_kind[n - 1];
      if (kind == KIND_DRAIN) begin
        cycle_kind[n] = KIND_CAPTURE;
      end else if (cycle_sample[n - 1]) begin
        cycle_kind[n] = KIND_SHIFT;
      end else if (kind == KIND_SHIFT) begin
        cycle_kind[n] = KIND_DRAIN;
      end else begin
        cycle_kind[n] = KIND_IDLE;
      end
    end
  endtask

  function automatic string session_label(input int number);
    return $sformatf("session %0d", number + 1);
  endfunction

  // Compare the derived cycle kinds with the planned stimulus
  task automatic check_stimulus(input int number, input string plan);
    string kinds = "";

    for (int n = session_first[number]; n < session_end[number]; n++) begin
      kinds = {kinds, kind_letter(cycle_kind[n])};
    end
    check(kinds == plan, {session_label(number), " stimulus: cycle kinds as planned"},
      $sformatf("%s, planned %s", kinds, plan));
  endtask

  // Check the entry pulses of a session
  task automatic check_entry(input int number);
    string label;
    realtime entry;
    realtime start;
    realtime scan_rise [3];
    int rise;
    bit ok;
    string detail;

    label = {session_label(number), " entry"};
    entry = entry_time[number];
    start = cycle_start[session_first[number]];
    for (int k = 0; k < 3; k++) begin
      rise = first_rise(SCAN_CLOCK, k == 0 ? entry : scan_rise[k - 1] + TOLERANCE * 2, start + CYCLE);
      scan_rise[k] = rise < 0 ? -1.0 : change_time[SCAN_CLOCK][rise];
    end

    check(near(start, scan_rise[2]), {label, ": third scan_clk pulse raises scan_slot"},
      $sformatf("test_mode rises at %0.3f ns, scan_clk at %0.3f %0.3f %0.3f ns, scan_slot at %0.3f ns",
        entry, scan_rise[0], scan_rise[1], scan_rise[2], start));

    for (int tap = 0; tap < TAPS; tap++) begin
      ok = count_rises(tap, entry, start + TOLERANCE * 2) == 3;
      detail = $sformatf("%0d pulses at", count_rises(tap, entry, start + TOLERANCE * 2));
      for (int n = 0; n < changes[tap]; n++) begin
        if (in_window(change_time[tap][n], entry, start + TOLERANCE * 2) && is_rise(tap, n)) begin
          detail = $sformatf("%s %0.3f", detail, change_time[tap][n]);
          ok &= change_shift[tap][n] === 1'b0;
          ok &= near(change_time[tap][n], scan_rise[0]) || near(change_time[tap][n], scan_rise[1])
            || near(change_time[tap][n], scan_rise[2]);
        end
      end
      check(ok, {label, ": ", tap_name(tap), " passes three scan_clk pulses with shift enable low"},
        {detail, " ns"});
    end

    check(level_at(SHIFT_ENABLE, entry) === 1'b0 && count_changes(SHIFT_ENABLE, entry, start + SLOT) == 0,
      {label, ": shift enable low up to slot 1 of cycle 0"},
      $sformatf("%0d changes", count_changes(SHIFT_ENABLE, entry, start + SLOT)));
  endtask

  // Check the slot marker and the root clock of a session
  task automatic check_slot_marker(input int number);
    string label;
    bit ok = 1'b1;
    string detail = "";
    int first;
    int fall;
    int checked = 0;

    label = session_label(number);
    first = session_first[number];

    compare_edges(ROOT_CLOCK, SCAN_CLOCK, entry_time[number], drop_time[number], ok, detail);
    check(ok, {label, ": root clock is scan_clk"}, detail);

    ok = count_rises(SLOT_MARKER, entry_time[number], cycle_start[first]) == 0;
    detail = "";
    for (int n = first; n < session_end[number]; n++) begin
      if (cycle_start[n] + CYCLE > drop_time[number]) begin
        break;
      end
      fall = first_fall(SLOT_MARKER, cycle_start[n], cycle_start[n] + CYCLE);
      if (first_rise(SCAN_CLOCK, cycle_start[n], cycle_start[n] + TOLERANCE * 2) < 0
          || fall < 0
          || !near(change_time[SLOT_MARKER][fall], cycle_start[n] + SLOT)
          || count_changes(SLOT_MARKER, cycle_start[n] + TOLERANCE * 2, cycle_start[n] + CYCLE) != 1
          || (n > first && !near(cycle_start[n] - cycle_start[n - 1], CYCLE))) begin
        if (ok) begin
          detail = $sformatf(", first bad cycle %0d at %0.3f ns", n - first, cycle_start[n]);
        end
        ok = 1'b0;
      end
      checked++;
    end
    check(ok, {label, " slot marker: scan_slot high exactly in slot 0"},
      $sformatf("%0d cycles from %0.3f ns, rises with scan_clk, high %0.3f ns, period %0.3f ns%s",
        checked, cycle_start[first], SLOT, CYCLE, detail));
  endtask

  // Check every tap, gate, scan_slot and the shift enable in one shift cycle
  task automatic check_cycle(input int number, input int n);
    realtime start;
    int kind;
    int next_kind;
    int previous_kind;
    bit ok = 1'b1;
    string detail;
    int rise;
    int expected_rises;
    realtime expected_offset;
    int pulse_gate;
    int other_gate;
    logic expected_shift;
    int shift_rise;
    int shift_fall;

    start = cycle_start[n];
    kind = cycle_kind[n];
    next_kind = n + 1 < session_end[number] ? cycle_kind[n + 1] : KIND_IDLE;
    previous_kind = n > session_first[number] ? cycle_kind[n - 1] : KIND_IDLE;
    detail = $sformatf("at %0.3f ns, sample %b, rise/width/shift enable:", start, cycle_sample[n]);

    // Expect one pulse in shift, capture and the entry cycle
    for (int tap = 0; tap < TAPS; tap++) begin
      expected_rises = kind == KIND_SHIFT || kind == KIND_CAPTURE || kind == KIND_ENTRY;
      expected_offset = kind == KIND_SHIFT && tap != TOP ? PHASE_STEP * tap : 0.0;
      expected_shift = kind == KIND_SHIFT;
      pulse_gate = kind == KIND_SHIFT && (tap == 1 || tap == 3) ? INVERSE_GATE : PLAIN_GATE;
      other_gate = pulse_gate == PLAIN_GATE ? INVERSE_GATE : PLAIN_GATE;

      ok &= count_rises(tap, start, start + CYCLE) == expected_rises;
      ok &= count_rises(tap + pulse_gate, start, start + CYCLE) == expected_rises;
      ok &= count_rises(tap + other_gate, start, start + CYCLE) == 0;
      rise = first_rise(tap, start, start + CYCLE);
      if (rise >= 0) begin
        ok &= near(change_time[tap][rise] - start, expected_offset);
        ok &= near(width_of(tap, rise), SCAN_HALF);
        ok &= change_shift[tap][rise] === expected_shift;
        detail = $sformatf("%s %s +%0.3f/%0.3f/%b", detail, tap_name(tap), change_time[tap][rise] - start,
          width_of(tap, rise), change_shift[tap][rise]);
      end
    end
    if (expected_rises == 0) begin
      detail = {detail, " no pulses"};
    end

    // Expect the shift enable to rise in slot 1 ahead of a shift run and to
    // fall at the start of the first cycle without shift
    shift_rise = first_rise(SHIFT_ENABLE, start, start + CYCLE);
    shift_fall = first_fall(SHIFT_ENABLE, start, start + CYCLE);
    if (kind != KIND_SHIFT && next_kind == KIND_SHIFT && previous_kind != KIND_SHIFT) begin
      ok &= count_changes(SHIFT_ENABLE, start, start + CYCLE) == 1;
      ok &= shift_rise >= 0 && near(change_time[SHIFT_ENABLE][shift_rise] - start, SLOT);
    end else if (kind != KIND_SHIFT && previous_kind == KIND_SHIFT) begin
      ok &= count_changes(SHIFT_ENABLE, start, start + CYCLE) == 1;
      ok &= shift_fall >= 0 && near(change_time[SHIFT_ENABLE][shift_fall] - start, 0.0);
    end else begin
      ok &= count_changes(SHIFT_ENABLE, start, start + CYCLE) == 0;
      ok &= level_at(SHIFT_ENABLE, start + LEVEL_DELAY) === logic'(kind == KIND_SHIFT);
    end
    if (shift_rise >= 0) begin
      detail = $sformatf("%s, shift enable rises +%0.3f", detail, change_time[SHIFT_ENABLE][shift_rise] - start);
    end
    if (shift_fall >= 0) begin
      detail = $sformatf("%s, shift enable falls +%0.3f", detail, change_time[SHIFT_ENABLE][shift_fall] - start);
    end

    ok &= count_changes(SLOT_MARKER, start + TOLERANCE * 2, start + CYCLE) == 1;

    check(ok, $sformatf("%s cycle %0d %s", session_label(number), n - session_first[number], kind_name(kind)),
      detail);
  endtask

  // Check each run of shift cycles that ends in a drain
  task automatic check_loads(input int number);
    int first;
    int last;
    int load = 0;
    string label;
    bit ok;
    bit enable_ok;
    string detail;
    int rise;
    int row0_rise;
    int shift_rise;
    int shift_fall;
    realtime last_row3;
    int pulses;

    for (int n = session_first[number] + 1; n < session_end[number]; n++) begin
      if (cycle_kind[n] != KIND_SHIFT || cycle_kind[n - 1] == KIND_SHIFT) begin
        continue;
      end
      first = n;
      last = n;
      while (last + 1 < session_end[number] && cycle_kind[last + 1] == KIND_SHIFT) begin
        last++;
      end
      if (last + 1 >= session_end[number] || cycle_start[last + 1] + CYCLE > drop_time[number]) begin
        continue;
      end
      load++;
      label = $sformatf("%s load %0d", session_label(number), load);
      $display("%s: %0d shift cycles from %0.3f ns", label, last - first + 1, cycle_start[first]);

      // Count and place the pulses of each tap against row0
      enable_ok = 1'b1;
      for (int tap = 0; tap < TAPS; tap++) begin
        pulses = count_rises(tap, cycle_start[first], cycle_start[last] + CYCLE);
        ok = pulses == last - first + 1;
        detail = $sformatf("%0d pulses in %0d cycles, offsets", pulses, last - first + 1);
        for (int m = first; m <= last; m++) begin
          rise = first_rise(tap, cycle_start[m], cycle_start[m] + CYCLE);
          row0_rise = first_rise(0, cycle_start[m], cycle_start[m] + CYCLE);
          ok &= rise >= 0 && row0_rise >= 0 && count_rises(tap, cycle_start[m], cycle_start[m] + CYCLE) == 1;
          if (rise >= 0 && row0_rise >= 0) begin
            ok &= near(change_time[tap][rise] - change_time[0][row0_rise], tap == TOP ? 0.0 : PHASE_STEP * tap);
            ok &= near(width_of(tap, rise), SCAN_HALF);
            enable_ok &= change_shift[tap][rise] === 1'b1;
            detail = $sformatf("%s %0.3f", detail, change_time[tap][rise] - change_time[0][row0_rise]);
          end
        end
        check(ok, {label, ": ", tap_name(tap), " pulses once per cycle at its phase, 2.5 ns wide"}, detail);
      end
      check(enable_ok, {label, ": shift enable high at every pulse"},
        $sformatf("%0d pulses", TAPS * (last - first + 1)));

      // Time the shift enable against the first and last pulses
      shift_rise = last_rise(SHIFT_ENABLE, cycle_start[first] + TOLERANCE * 2);
      check(shift_rise >= 0 && near(cycle_start[first] - change_time[SHIFT_ENABLE][shift_rise], SLOT),
        {label, ": shift enable rises 5 ns before the first row0 pulse"},
        $sformatf("rises at %0.3f ns, row0 at %0.3f ns",
          shift_rise >= 0 ? change_time[SHIFT_ENABLE][shift_rise] : -1.0, cycle_start[first]));

      rise = first_rise(3, cycle_start[last], cycle_start[last] + CYCLE);
      last_row3 = rise >= 0 ? change_time[3][rise] : -1.0;
      shift_fall = first_fall(SHIFT_ENABLE, cycle_start[first], cycle_start[last + 1] + CYCLE);
      check(shift_rise >= 0 && shift_fall >= 0
          && near(change_time[SHIFT_ENABLE][shift_fall] - last_row3, PHASE_STEP)
          && count_changes(SHIFT_ENABLE, change_time[SHIFT_ENABLE][shift_rise] + TOLERANCE * 2,
            change_time[SHIFT_ENABLE][shift_fall]) == 0,
        {label, ": shift enable stays high and falls 2.5 ns after the last row3 pulse"},
        $sformatf("last row3 at %0.3f ns, falls at %0.3f ns", last_row3,
          shift_fall >= 0 ? change_time[SHIFT_ENABLE][shift_fall] : -1.0));

      // Check the late rows at the stop
      for (int tap = 2; tap <= 3; tap++) begin
        rise = first_rise(tap, cycle_start[last], cycle_start[last] + CYCLE);
        if (rise >= 0) begin
          detail = $sformatf("pulse at %0.3f ns, shift enable %b", change_time[tap][rise], change_shift[tap][rise]);
        end else begin
          detail = "no pulse";
        end
        check(rise >= 0 && change_shift[tap][rise] === 1'b1,
          {label, ": last ", tap_name(tap), " pulse sees shift enable high"}, detail);
      end
    end
  endtask

  // Check each capture and the quiet time after it
  task automatic check_captures(input int number);
    string label;
    string detail;
    bit ok;
    int rise;
    int capture = 0;
    int row3_rise;
    int shift_fall;
    realtime start;
    realtime quiet_end;
    int extra;

    for (int n = session_first[number] + 1; n < session_end[number]; n++) begin
      start = cycle_start[n];
      if (cycle_kind[n] != KIND_CAPTURE || start + CYCLE > drop_time[number]) begin
        continue;
      end
      capture++;
      if (cycle_sample[n - 1]) begin
        label = $sformatf("%s capture %0d (scan_en high at the drain sample)", session_label(number), capture);
      end else if (cycle_sample[n]) begin
        label = $sformatf("%s capture %0d (scan_en rises in the drain)", session_label(number), capture);
      end else begin
        label = $sformatf("%s capture %0d (scan_en low)", session_label(number), capture);
      end

      // Expect one pulse on every tap through its plain gate
      ok = 1'b1;
      detail = $sformatf("capture edge %0.3f ns:", start);
      for (int tap = 0; tap < TAPS; tap++) begin
        rise = first_rise(tap, start, start + CYCLE);
        ok &= rise >= 0 && near(change_time[tap][rise], start) && change_shift[tap][rise] === 1'b0;
        ok &= count_rises(tap, start, start + CYCLE) == 1;
        ok &= first_rise(tap + PLAIN_GATE, start, start + TOLERANCE * 2) >= 0;
        if (rise >= 0) begin
          detail = $sformatf("%s %s %0.3f/%b", detail, tap_name(tap), change_time[tap][rise], change_shift[tap][rise]);
        end else begin
          detail = $sformatf("%s %s none", detail, tap_name(tap));
        end
      end
      check(ok, {label, ": one pulse on every tap with shift enable low"}, detail);

      // Time the capture against the last row3 pulse and the shift enable
      row3_rise = last_rise(3, start);
      shift_fall = last_fall(SHIFT_ENABLE, start + TOLERANCE * 2);
      check(row3_rise >= 0 && shift_fall >= 0
          && near(start - change_time[3][row3_rise], 12.5) && near(start - change_time[SHIFT_ENABLE][shift_fall], 10.0),
        {label, ": 12.5 ns after the last row3 pulse, 10 ns after shift enable falls"},
        $sformatf("row3 at %0.3f ns, shift enable falls at %0.3f ns, capture at %0.3f ns",
          row3_rise >= 0 ? change_time[3][row3_rise] : -1.0,
          shift_fall >= 0 ? change_time[SHIFT_ENABLE][shift_fall] : -1.0, start));

      // Expect silence up to the next shift cycle
      quiet_end = drop_time[number];
      for (int m = n + 1; m < session_end[number]; m++) begin
        if (cycle_kind[m] == KIND_SHIFT) begin
          quiet_end = cycle_start[m];
          break;
        end
      end
      extra = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        extra += count_rises(tap, start + TOLERANCE * 2, quiet_end);
      end
      check(extra == 0, {label, ": no further pulse until scan_en is sampled high"},
        $sformatf("%0d pulses from %0.3f to %0.3f ns", extra, start, quiet_end));
    end
  endtask

  // Allow a rise with the shift enable low only at a capture edge
  task automatic check_enable_low_pulses(input int number);
    realtime from;
    int captures = 0;
    int seen;
    bit ok;
    string detail;

    from = cycle_start[session_first[number]] + TOLERANCE * 2;
    for (int n = session_first[number] + 1; n < session_end[number]; n++) begin
      if (cycle_kind[n] == KIND_CAPTURE && cycle_start[n] < drop_time[number]) begin
        captures++;
      end
    end

    for (int tap = 0; tap < TAPS; tap++) begin
      seen = 0;
      ok = 1'b1;
      detail = "at";
      for (int i = 0; i < changes[tap]; i++) begin
        if (in_window(change_time[tap][i], from, drop_time[number]) && is_rise(tap, i) && change_shift[tap][i] !== 1'b1) begin
          seen++;
          detail = $sformatf("%s %0.3f", detail, change_time[tap][i]);
          ok &= 1'b0;
          for (int n = session_first[number] + 1; n < session_end[number]; n++) begin
            if (cycle_kind[n] == KIND_CAPTURE && near(cycle_start[n], change_time[tap][i])) begin
              ok = 1'b1;
            end
          end
          if (!ok) begin
            break;
          end
        end
      end
      if (seen > 0) begin
        detail = {detail, " ns"};
      end else begin
        detail = "";
      end
      check(ok && seen == captures,
        {session_label(number), ": ", tap_name(tap), " pulses with shift enable low only at captures"},
        $sformatf("%0d pulses for %0d captures %s", seen, captures, detail));
    end
  endtask

  // Check the return to clk_core after test_mode falls in a shift cycle
  task automatic check_drop(input int number);
    string label;
    realtime drop;
    realtime core_rise;
    realtime listed_end;
    realtime window_end;
    realtime settled;
    bit ok;
    string detail;
    int first;
    int mismatches;
    int fall;

    label = {session_label(number), " exit"};
    drop = drop_time[number];
    core_rise = core_rise_after(drop, 0);
    window_end = drop + FOLLOW_WINDOW * CORE_PERIOD;
    $display("%s: test_mode falls at %0.3f ns, next clk_core rise at %0.3f ns", label, drop, core_rise);

    // List the first edges of each tap for the log
    listed_end = core_rise_after(drop, 4);
    for (int signal = 0; signal <= SHIFT_ENABLE; signal++) begin
      if (signal >= TAPS && signal != CORE_CLOCK && signal != SLOT_MARKER && signal != SHIFT_ENABLE) begin
        continue;
      end
      detail = "";
      for (int n = 0; n < changes[signal]; n++) begin
        if (in_window(change_time[signal][n], drop, listed_end)) begin
          detail = $sformatf("%s %0.3f%s", detail, change_time[signal][n], change_value[signal][n] ? "r" : "f");
        end
      end
      $display("%s: %s edges after test_mode falls:%s", label, signal_name(signal), detail);
    end

    compare_edges(ROOT_CLOCK, CORE_CLOCK, drop, window_end, ok, detail);
    check(ok, {label, ": root clock is clk_core at once"}, detail);

    // Skip the edges that the controller's reset synchronizer takes
    settled = core_rise_after(drop, EXIT_EDGES) - CORE_LOW / 2;

    for (int tap = 0; tap < TAPS; tap++) begin
      follow_start(tap, settled, FOLLOW_WINDOW, first, mismatches);
      check(mismatches == 0, {label, ": ", tap_name(tap), " follows clk_core from the fourth edge"},
        $sformatf("differs at clk_core rise %0d after the fourth, %0d of %0d cycles differ", first, mismatches, FOLLOW_WINDOW));
    end

    fall = last_fall(SLOT_MARKER, window_end);
    check(level_at(SLOT_MARKER, settled) === 1'b0 && count_rises(SLOT_MARKER, settled, window_end) == 0,
      {label, ": scan_slot low from the fourth clk_core edge"},
      $sformatf("level %b at %0.3f ns, last fall at %0.3f ns", level_at(SLOT_MARKER, settled),
        settled, fall >= 0 ? change_time[SLOT_MARKER][fall] : -1.0));

    fall = last_fall(SHIFT_ENABLE, window_end);
    check(level_at(SHIFT_ENABLE, settled) === 1'b0 && count_rises(SHIFT_ENABLE, settled, window_end) == 0,
      {label, ": shift enable low from the fourth clk_core edge"},
      $sformatf("level %b at %0.3f ns, last fall at %0.3f ns", level_at(SHIFT_ENABLE, settled),
        settled, fall >= 0 ? change_time[SHIFT_ENABLE][fall] : -1.0));

    // Check steady functional clocking once the allowance has passed
    window_end = core_rise_after(drop, SETTLE_ALLOWANCE) - CORE_LOW / 2;
    check_functional({session_label(number), " functional"}, window_end, window_end + FUNCTION_WINDOW * CORE_PERIOD);
  endtask

  // Change test_mode only while both clocks are low
  task automatic enter_test_mode(input int number);
    @(negedge scan_clk);
    @(negedge clk_core);
    #0.1;
    if (clk_core !== 1'b0 || scan_clk !== 1'b0) begin
      $fatal(1, "test_mode would change with a clock high");
    end
    session = number;
    session_first[number] = cycles;
    drop_time[number] = 1.0e9;
    test_mode = 1'b1;
    entry_time[number] = $realtime;
    $display("%s: test_mode rises at %0.3f ns", session_label(number), $realtime);
  endtask

  task automatic drop_test_mode(input int number, input int slot);
    @(posedge scan_slot);
    if (slot == 1) begin
      @(posedge scan_clk);
    end
    @(negedge scan_clk);
    @(negedge clk_core);
    #0.1;
    if (clk_core !== 1'b0 || scan_clk !== 1'b0) begin
      $fatal(1, "test_mode would change with a clock high");
    end
    test_mode = 1'b0;
    drop_time[number] = $realtime;
    session_end[number] = cycles;
    $display("%s: test_mode falls at %0.3f ns in slot %0d of a shift cycle", session_label(number), $realtime, slot);
  endtask

  // Hold scan_en for some samples, then return in the following slot 1
  task automatic drive_scan_en(input logic value, input int samples);
    scan_en = value;
    $display("  scan_en %b for %0d samples from %0.3f ns", value, samples, $realtime);
    repeat (samples) @(posedge scan_slot);
    @(negedge scan_slot);
    #1.0;
  endtask

  task automatic check_session(input int number, input string plan);
    classify_cycles(number);
    check_stimulus(number, plan);
    check_entry(number);
    check_slot_marker(number);
    for (int n = session_first[number]; n < session_end[number]; n++) begin
      if (cycle_start[n] + CYCLE <= drop_time[number]) begin
        check_cycle(number, n);
      end
    end
    check_loads(number);
    check_captures(number);
    check_enable_low_pulses(number);
    check_drop(number);
  endtask

  initial begin
    realtime from;
    int first;
    int mismatches;
    string detail;

    $display("clocking: clk_core period %0.3f ns, scan_clk period %0.3f ns", CORE_PERIOD, 2 * SCAN_HALF);

    // Run in functional mode from power-up
    $display("functional mode from power-up");
    repeat (SETTLE_ALLOWANCE + FUNCTION_WINDOW + 2) @(posedge clk_core);

    // Stop loads in the three ways, then leave test mode in slot 0
    enter_test_mode(0);
    drive_scan_en(1'b1, 6);
    drive_scan_en(1'b0, 2);
    drive_scan_en(1'b0, 4);
    drive_scan_en(1'b1, 5);
    drive_scan_en(1'b0, 1);
    drive_scan_en(1'b1, 1);
    drive_scan_en(1'b1, 3);
    drive_scan_en(1'b0, 2);
    drive_scan_en(1'b1, 4);
    drop_test_mode(0, 0);
    repeat (SETTLE_ALLOWANCE + FUNCTION_WINDOW + 2) @(posedge clk_core);

    // Leave test mode again in slot 1
    enter_test_mode(1);
    drive_scan_en(1'b1, 3);
    drop_test_mode(1, 1);
    repeat (SETTLE_ALLOWANCE + FUNCTION_WINDOW + 2) @(posedge clk_core);

    $display("stimulus done at %0.3f ns, checking", $realtime);

    // Report when the taps first follow clk_core after power-up
    detail = "power-up: taps follow clk_core from clk_core rise";
    for (int tap = 0; tap < TAPS; tap++) begin
      follow_start(tap, 0.0, SETTLE_ALLOWANCE, first, mismatches);
      detail = $sformatf("%s %s %0d", detail, tap_name(tap), first + 1);
    end
    $display("%s", detail);

    from = core_rise_after(0.0, SETTLE_ALLOWANCE) - CORE_LOW / 2;
    check_functional("power-up functional", from, from + FUNCTION_WINDOW * CORE_PERIOD);

    check_session(0, "ESSSSSSDCIIIISSSSSDCSSSDCSSSS");
    check_session(1, "ESSS");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
