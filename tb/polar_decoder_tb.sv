// Self-checking testbench of polar_decoder against the vectors in tests/cases
`timescale 1ns/1ps

module polar_decoder_tb;

  localparam logic [31:0] RESET_CONFIG = 32'h0001_0608;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0001_073F;
  localparam logic [31:0] PARAMS_VALUE = 32'h0000_5920;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] COUNT_ADDRESS = 12'h008;
  localparam logic [11:0] PARAMS_ADDRESS = 12'h00C;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_EXPECTED = 16384;
  localparam int MAX_GROUPS = 512;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_STATUS = 1024;
  localparam int ERROR_LIMIT = 10;
  localparam int GATE_EDGES = 8;

  // Layout of the case files, as written by tests/cases/make_cases.py
  localparam int META_SIZE = 32;
  localparam int META_GROUPS = 0;
  localparam int META_CONFIGS = 1;
  localparam int META_WORDS = 2;
  localparam int META_PHASES = 3;
  localparam int META_BEATS = 4;
  localparam int META_CONFIG_BASE = 8;
  localparam int META_PHASE_BASE = 16;
  localparam int FIRST_BIT = 192;
  localparam int WORD_END_BIT = 193;
  localparam int GROUP_START_BIT = 194;

  localparam real APB_HALF_NS = 2.5;
  localparam real APB_PHASE_NS = 1.237;
  localparam real APB_DRIVE_NS = 1.0;
  localparam real CONFIG_SETTLE_NS = 100.0;
  localparam real APB_RESET_SETTLE_NS = 50.0;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic in_valid;
  wire in_ready;
  logic in_first;
  logic [191:0] in_data;
  wire out_valid;
  logic out_ready;
  wire [63:0] out_data;
  wire out_last;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  polar_decoder dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  real period_ns;
  real core_drive_ns;
  real core_late_ns;
  real config_reach_ns;
  int unsigned prng;
  int error_count = 0;
  string first_error;

  // Case data
  logic [195:0] stimulus [0:MAX_BEATS-1];
  logic [64:0] expected [0:MAX_EXPECTED-1];
  int group_count;
  int config_count;
  int word_count;
  int phase_count;
  int beat_count;
  logic [31:0] configs [0:7];
  int phase_start [0:16];
  int group_start [0:MAX_GROUPS];
  int group_of_beat [0:MAX_BEATS-1];
  int word_of_group [0:MAX_GROUPS-1];
  int group_of_word [0:MAX_GROUPS-1];
  int group_epoch [0:MAX_GROUPS-1];
  realtime group_descriptor_time [0:MAX_GROUPS-1];
  int word_config [0:MAX_GROUPS-1];

  // Input driver
  int in_index = 0;
  int in_end = 0;
  int in_gap_percent = 0;
  bit in_pause = 1'b0;

  // Output sink
  int ready_mode = 0;
  int ready_percent;
  int stall_chance;
  int stall_min;
  int stall_max;
  int stall_left;

  // Core side bookkeeping
  realtime core_edge_time;
  longint core_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_fall_edges = 0;
  int core_epoch = 0;
  bit core_armed = 1'b0;
  bit in_fired = 1'b0;
  bit last_out_valid;
  bit last_out_ready;
  logic [64:0] last_out_beat;
  int queue_word [$];
  realtime queue_descriptor_time [$];
  int head_beat;
  int head_mask;
  bit head_seen;
  realtime head_valid_time;
  int words_dropped;
  int words_checked;
  int words_with_choice;
  int beats_checked;
  int words_since_core_reset;
  logic [19:0] last_status;
  bit status_seen;
  longint status_cycle [0:MAX_STATUS-1];
  int status_total;

  // Ports at the edges after the core reset pin fell (index 1 is edge 1)
  bit gate_ready [1:GATE_EDGES];
  bit gate_valid [1:GATE_EDGES];
  bit gate_in_fire [1:GATE_EDGES];
  bit gate_out_fire [1:GATE_EDGES];

  // Junk beats (in_first = 0) offered instead of the case's beats
  bit junk_mode = 1'b0;
  bit in_junk = 1'b0;
  int junk_taken = 0;

  // APB side bookkeeping
  realtime apb_edge_time;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  int apb_fall_edges = 0;
  bit apb_armed = 1'b0;
  bit apb_done = 1'b0;
  logic [31:0] apb_done_data;
  bit apb_done_error;
  realtime apb_done_time;
  int apb_done_fall_edge;
  int apb_done_high_edges;
  bit apb_setup_normal;
  logic [31:0] config_register;

  // CONFIG history for the decoding configuration of each code word
  logic [31:0] event_value [0:MAX_EVENTS-1];
  realtime event_start [0:MAX_EVENTS-1];
  realtime event_deadline [0:MAX_EVENTS-1];
  int event_count;

  // Failure handling

  task automatic finish_fail();
    $display("BENCH FAIL: %0d error(s), first: %s", error_count, first_error);
    $fatal(1, "BENCH FAIL");
  endtask

  function automatic void report(string message);
    $display("%0.3f ns ERROR: %s", $realtime, message);
    if (error_count == 0)
      first_error = message;
    error_count++;
  endfunction

  task automatic check_errors();
    if (error_count != 0)
      finish_fail();
  endtask

  always @(posedge core_clk)
    if (error_count >= ERROR_LIMIT)
      finish_fail();

  // Pseudo-random numbers, independent of the simulator's seed
  function automatic int unsigned random_word();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Clocks
  initial begin
    real period;
    int period_ps;
    int high_ps;
    core_clk = 1'b0;
    period = 0.909;
    void'($value$plusargs("period_ns=%f", period));
    period_ps = int'(period * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #(APB_PHASE_NS);
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF_NS);
      apb_pclk = 1'b0;
      #(APB_HALF_NS);
    end
  end

  // Case files
  task automatic load_case();
    string name;
    int group;
    int word;
    name = $sformatf("tests/cases/%s_in.hex", test_name);
    for (int i = 0; i < MAX_BEATS; i++)
      stimulus[i] = '0;
    for (int i = 0; i < MAX_EXPECTED; i++)
      expected[i] = '0;
    $readmemh(name, stimulus);
    name = $sformatf("tests/cases/%s_out.hex", test_name);
    $readmemh(name, expected);

    group_count = int'(expected[META_GROUPS]);
    config_count = int'(expected[META_CONFIGS]);
    word_count = int'(expected[META_WORDS]);
    phase_count = int'(expected[META_PHASES]);
    beat_count = int'(expected[META_BEATS]);
    if (beat_count < 1 || beat_count > MAX_BEATS || group_count < 1 || group_count > MAX_GROUPS
        || config_count < 1 || config_count > 8 || phase_count < 1 || phase_count > 16
        || META_SIZE + 9 * word_count * config_count > MAX_EXPECTED) begin
      report($sformatf("case files of %s are missing or malformed", test_name));
      finish_fail();
    end
    for (int c = 0; c < config_count; c++)
      configs[c] = expected[META_CONFIG_BASE + c][31:0];
    for (int p = 0; p < phase_count; p++)
      phase_start[p] = int'(expected[META_PHASE_BASE + p]);
    phase_start[phase_count] = group_count;

    // Beats to groups, groups to output words
    group = -1;
    word = 0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      word_of_group[g] = -1;
      word_config[g] = -1;
      group_epoch[g] = -1;
      group_descriptor_time[g] = 0;
    end
    for (int i = 0; i < beat_count; i++) begin
      if (stimulus[i][GROUP_START_BIT]) begin
        group++;
        group_start[group] = i;
      end
      group_of_beat[i] = group;
      if (stimulus[i][WORD_END_BIT]) begin
        word_of_group[group] = word;
        group_of_word[word] = group;
        word++;
      end
    end
    group_start[group_count] = beat_count;
    if (group != group_count - 1 || word != word_count || !stimulus[0][GROUP_START_BIT]) begin
      report($sformatf("case files of %s disagree on groups or words", test_name));
      finish_fail();
    end
  endtask

  function automatic int config_index(logic [31:0] value);
    for (int c = 0; c < config_count; c++)
      if (configs[c] == value)
        return c;
    return -1;
  endfunction

  function automatic logic [64:0] expected_beat(int word, int setting, int beat);
    return expected[META_SIZE + (word * config_count + setting) * 9 + beat];
  endfunction

  // Configurations a code word may decode with: the one settled when its
  // descriptor transferred, and any written from 100 ns before that until its
  // first output beat was offered.
  function automatic int allowed_configs(realtime descriptor_time, realtime offer_time);
    int mask;
    int index;
    bit superseded;
    mask = 0;
    for (int k = 0; k < event_count; k++) begin
      if (event_start[k] > offer_time)
        continue;
      superseded = 1'b0;
      for (int j = k + 1; j < event_count; j++)
        if (event_deadline[j] <= descriptor_time)
          superseded = 1'b1;
      if (superseded)
        continue;
      index = config_index(event_value[k]);
      if (index < 0)
        report($sformatf("CONFIG value %08h has no expected results in the case files", event_value[k]));
      else
        mask |= 1 << index;
    end
    return mask;
  endfunction

  function automatic void add_config_event(logic [31:0] value, realtime start, realtime deadline);
    if (event_count >= MAX_EVENTS) begin
      report("too many CONFIG events");
      return;
    end
    event_value[event_count] = value;
    event_start[event_count] = start;
    event_deadline[event_count] = deadline;
    event_count++;
  endfunction

  // Core clock monitor: handshakes, reset windows, protocol and comparison
  always @(negedge core_rst_n)
    core_fall_edges = 0;

  always @(posedge core_clk) begin
    bit quiet;
    bit in_fire;
    bit out_fire;
    int group;
    int word;
    logic [195:0] entry;
    logic [64:0] beat;
    logic [64:0] want;
    int mask;
    string detail;

    core_edge_time = $realtime;
    core_cycle++;
    core_fall_edges++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (!core_armed && !core_rst_n && core_low_edges >= 4)
      core_armed = 1'b1;

    in_fire = core_armed && in_valid && in_ready;
    out_fire = core_armed && out_valid && out_ready;
    in_fired = in_fire;

    // Counting the first edge after the pin fell as edge 1, the port gating
    // closes just after edge 2 and stays closed until four edges after the rise.
    quiet = (!core_rst_n || core_high_edges <= 4) && core_fall_edges >= 3;
    if (core_fall_edges <= GATE_EDGES && (!core_rst_n || core_high_edges <= 4)) begin
      gate_ready[core_fall_edges] = in_ready;
      gate_valid[core_fall_edges] = out_valid;
      gate_in_fire[core_fall_edges] = in_fire;
      gate_out_fire[core_fall_edges] = out_fire;
    end

    if (core_armed) begin
      // Unknown values on control outputs
      if ($isunknown({in_ready, out_valid, out_last}))
        report($sformatf("unknown control output: in_ready %b out_valid %b out_last %b",
                         in_ready, out_valid, out_last));
      if (out_valid && $isunknown(out_data))
        report("unknown out_data while out_valid");

      // No handshake while the core is in reset
      if (quiet && (in_ready || out_valid))
        report($sformatf("in_ready %b out_valid %b at edge %0d after core_rst_n %s",
                         in_ready, out_valid, core_rst_n ? core_high_edges : core_fall_edges,
                         core_rst_n ? "rose" : "fell"));

      // A beat offered must hold until it transfers, at edges 1 and 2 of a
      // reset included
      if (!quiet && last_out_valid && !last_out_ready) begin
        if (!out_valid)
          report("out_valid fell before out_ready");
        else if ({out_last, out_data} !== last_out_beat)
          report($sformatf("output beat changed while stalled: %h became %h",
                           last_out_beat, {out_last, out_data}));
      end
    end
    last_out_valid = out_valid;
    last_out_ready = out_ready;
    last_out_beat = {out_last, out_data};

    // Input beat transferred
    if (in_fire && in_junk) begin
      junk_taken++;
    end else if (in_fire) begin
      entry = stimulus[in_index];
      group = group_of_beat[in_index];
      if (in_first !== entry[FIRST_BIT] || in_data !== entry[191:0])
        report($sformatf("input driver offered beat %0d wrongly", in_index));
      if (entry[FIRST_BIT]) begin
        group_epoch[group] = core_rst_n ? core_epoch : -2;
        group_descriptor_time[group] = $realtime;
      end
      if (entry[WORD_END_BIT]) begin
        word = word_of_group[group];
        if (core_rst_n && group_epoch[group] == core_epoch) begin
          queue_word.push_back(word);
          queue_descriptor_time.push_back(group_descriptor_time[group]);
        end else begin
          words_dropped++;
        end
      end
    end

    // Offer time of the head code word
    if (core_armed && out_valid && queue_word.size() != 0 && head_beat == 0 && !head_seen) begin
      head_seen = 1'b1;
      head_valid_time = $realtime;
    end

    // Output beat transferred
    if (out_fire) begin
      beat = {out_last, out_data};
      if (queue_word.size() == 0) begin
        report($sformatf("unexpected output beat %h", beat));
      end else begin
        word = queue_word[0];
        if (head_beat == 0) begin
          if (!head_seen)
            head_valid_time = $realtime;
          head_mask = allowed_configs(queue_descriptor_time[0], head_valid_time);
          if (word_config[word] >= 0)
            head_mask = 1 << word_config[word];
          if ($countones(head_mask) > 1)
            words_with_choice++;
        end
        mask = 0;
        for (int c = 0; c < config_count; c++)
          if (head_mask[c] && expected_beat(word, c, head_beat) === beat)
            mask |= 1 << c;
        if (mask == 0) begin
          detail = "";
          for (int c = 0; c < config_count; c++)
            if (head_mask[c]) begin
              want = expected_beat(word, c, head_beat);
              detail = {detail, $sformatf(" %h (CONFIG %08h)", want, configs[c])};
            end
          report($sformatf("output word %0d (input group %0d) beat %0d: seen %h, expected%s", word,
                           group_of_word[word], head_beat, beat, detail));
          mask = head_mask;
        end
        head_mask = mask;
        beats_checked++;
        if (head_beat == 8) begin
          last_status = out_data[19:0];
          status_seen = 1'b1;
          if (core_rst_n)
            words_since_core_reset++;
          if (status_total < MAX_STATUS)
            status_cycle[status_total] = core_cycle;
          status_total++;
          words_checked++;
          void'(queue_word.pop_front());
          void'(queue_descriptor_time.pop_front());
          head_beat = 0;
          head_seen = 1'b0;
        end else begin
          head_beat++;
        end
      end
    end
  end

  // Outputs come from flip-flops, so they change only at clock edges
  always @(in_ready or out_valid or out_last or out_data)
    if (core_armed && $realtime != core_edge_time)
      report($sformatf("stream output changed %0.3f ns after a core_clk edge",
                       $realtime - core_edge_time));

  always @(apb_pready or apb_pslverr or apb_prdata)
    if (apb_armed && $realtime != apb_edge_time)
      report($sformatf("APB output changed %0.3f ns after an apb_pclk edge",
                       $realtime - apb_edge_time));

  // APB clock monitor
  always @(negedge apb_presetn)
    apb_fall_edges = 0;

  always @(posedge apb_pclk) begin
    bit quiet;
    bit window;
    apb_edge_time = $realtime;
    apb_fall_edges++;
    if (!apb_presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_high_edges++;
      apb_low_edges = 0;
    end
    if (!apb_armed && !apb_presetn && apb_low_edges >= 4)
      apb_armed = 1'b1;
    window = !apb_presetn || apb_high_edges <= 4;

    apb_done = 1'b0;
    if (apb_armed) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        report($sformatf("unknown APB output: pready %b pslverr %b", apb_pready, apb_pslverr));

      // Gating closes just after edge 2 of the reset, as on the core side
      quiet = window && apb_fall_edges >= 3;
      if (quiet && apb_pready)
        report($sformatf("apb_pready high at edge %0d after apb_presetn %s",
                         apb_presetn ? apb_high_edges : apb_fall_edges,
                         apb_presetn ? "rose" : "fell"));

      // CONFIG takes its reset value at the first edge in reset
      if (!apb_presetn && apb_fall_edges == 3) begin
        config_register = RESET_CONFIG;
        add_config_event(RESET_CONFIG, $realtime, 1.0e9);
      end

      // A transfer set up outside reset, or at edge 1 of one, has no wait state
      if (apb_psel && !apb_penable)
        apb_setup_normal = !window || apb_fall_edges <= 1;
      if (apb_psel && apb_penable && !apb_pready && apb_setup_normal)
        report($sformatf("wait state on an APB transfer to %03h", apb_paddr));

      if (apb_psel && apb_penable && apb_pready) begin
        apb_done = 1'b1;
        apb_done_data = apb_prdata;
        apb_done_error = apb_pslverr;
        apb_done_time = $realtime;
        apb_done_fall_edge = window ? apb_fall_edges : -1;
        apb_done_high_edges = apb_presetn ? apb_high_edges : 0;
        if (!apb_pwrite && $isunknown(apb_prdata))
          report("unknown apb_prdata in a read");
        if (apb_pwrite && !apb_pslverr && apb_paddr == CONFIG_ADDRESS) begin
          config_register = apb_pwdata & CONFIG_FIELDS;
          add_config_event(config_register, $realtime, $realtime + CONFIG_SETTLE_NS);
        end
      end
    end
  end

  // The reset value of CONFIG reaches the core within 50 ns of the reset's end
  always @(posedge apb_presetn)
    if (apb_armed) begin
      if (apb_fall_edges < 3)
        report("bench: APB reset pin low for fewer than three edges");
      else if (event_count > 0)
        event_deadline[event_count - 1] = $realtime + 8 * APB_HALF_NS + APB_RESET_SETTLE_NS;
    end

  // Input driver, acting after each core edge
  initial begin
    int unsigned junk;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    forever begin
      @(posedge core_clk);
      #(core_drive_ns);
      if (in_valid && in_fired) begin
        in_valid = 1'b0;
        if (!in_junk)
          in_index++;
      end
      if (!in_valid && junk_mode)
        offer_junk();
      else if (!in_valid && !in_pause && in_index < in_end && random_below(100) >= in_gap_percent)
        offer_beat();
      else if (!in_valid) begin
        // idle inputs carry junk, in_first included
        junk = random_word();
        in_first = junk[0];
        in_data = {6{random_word()}};
      end
    end
  end

  function automatic void offer_beat();
    in_valid = 1'b1;
    in_junk = 1'b0;
    in_first = stimulus[in_index][FIRST_BIT];
    in_data = stimulus[in_index][191:0];
  endfunction

  function automatic void offer_junk();
    in_valid = 1'b1;
    in_junk = 1'b1;
    in_first = 1'b0;
    in_data = {6{random_word()}};
  endfunction

  // Output sink
  initial begin
    out_ready = 1'b0;
    forever begin
      @(posedge core_clk);
      #(core_drive_ns);
      case (ready_mode)
        0: out_ready = 1'b0;
        1: out_ready = 1'b1;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            out_ready = 1'b0;
          end else if (random_below(1000) < stall_chance) begin
            stall_left = random_range(stall_min, stall_max);
            out_ready = 1'b0;
          end else begin
            out_ready = random_below(100) < ready_percent;
          end
        end
      endcase
    end
  end

  // Stream control

  task automatic core_step();
    @(posedge core_clk);
    #(core_late_ns);
  endtask

  task automatic send_groups(int last_group);
    in_end = group_start[last_group];
  endtask

  task automatic wait_sent(int group);
    longint start;
    start = core_cycle;
    while (in_index < group_start[group]) begin
      core_step();
      if (core_cycle - start > 50000) begin
        report($sformatf("input stalled before group %0d (beat %0d)", group, in_index));
        finish_fail();
      end
    end
  endtask

  task automatic wait_idle();
    longint start;
    start = core_cycle;
    while (in_index < in_end || in_valid || queue_word.size() != 0) begin
      core_step();
      if (core_cycle - start > 50000) begin
        report($sformatf("missing output: %0d code word(s) outstanding, input at beat %0d of %0d",
                         queue_word.size(), in_index, in_end));
        finish_fail();
      end
    end
    check_errors();
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // APB master, driving after each APB edge
  task automatic apb_step();
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit started = 0);
    int waited;
    if (!started) begin
      apb_step();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
    end
    apb_step();
    apb_penable = 1'b1;
    waited = 0;
    do begin
      apb_step();
      waited++;
      if (waited > 200) begin
        report($sformatf("APB transfer to %03h never completed", address));
        finish_fail();
      end
    end while (!apb_done);
    read_data = apb_done_data;
    error = apb_done_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit want_error = 0);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== want_error)
      report($sformatf("write of %08h to %03h: pslverr %b, expected %b", data, address, error,
                       want_error));
  endtask

  task automatic apb_read(logic [11:0] address, logic [31:0] want, bit want_error = 0,
                          input bit started = 0);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b0, address, '0, read_data, error, started);
    if (error !== want_error || read_data !== want)
      report($sformatf("read of %03h: %08h pslverr %b, expected %08h pslverr %b", address,
                       read_data, error, want, want_error));
  endtask

  task automatic write_config(logic [31:0] value);
    apb_write(CONFIG_ADDRESS, value);
  endtask

  task automatic settle_config();
    #(CONFIG_SETTLE_NS + 10.0);
  endtask

  // STATUS and COUNT once the block has been idle for 100 ns
  task automatic check_status_registers();
    #(CONFIG_SETTLE_NS);
    if (!status_seen || words_since_core_reset == 0) begin
      report("bench: no code word since the core reset to compare STATUS and COUNT with");
      return;
    end
    apb_read(STATUS_ADDRESS, {12'h000, last_status});
    apb_read(COUNT_ADDRESS, {16'h0000, 16'(words_since_core_reset)});
  endtask

  // Resets, asserted and released between clock edges

  // offset: fraction of a period after a core_clk edge, random when negative
  task automatic core_reset_assert(real offset = -1.0);
    if (offset < 0.0)
      offset = 0.25 + 0.5 * random_below(100) / 100.0;
    @(posedge core_clk);
    #(period_ns * offset);
    core_rst_n = 1'b0;
    core_epoch++;
    $display("%0.3f ns: core_rst_n low at input beat %0d (group %0d), %0d code word(s) waiting, out_valid %b out_ready %b",
             $realtime, in_index, group_of_beat[in_index], queue_word.size(), out_valid, out_ready);
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(period_ns * (0.3 + 0.4 * random_below(100) / 100.0));
    core_rst_n = 1'b1;
    $display("%0.3f ns: core_rst_n high, %0d code word(s) dropped", $realtime, queue_word.size());
    queue_word.delete();
    queue_descriptor_time.delete();
    head_beat = 0;
    head_seen = 1'b0;
    words_since_core_reset = 0;
  endtask

  // offset: ns after an apb_pclk edge, random when negative
  task automatic apb_reset_assert(real offset = -1.0);
    if (offset < 0.0)
      offset = 0.7 + 3.0 * random_below(100) / 100.0;
    @(posedge apb_pclk);
    #(offset);
    apb_presetn = 1'b0;
    $display("%0.3f ns: apb_presetn low, %0d code word(s) waiting", $realtime, queue_word.size());
  endtask

  task automatic apb_reset_release();
    @(posedge apb_pclk);
    #(0.6 + 3.2 * random_below(100) / 100.0);
    apb_presetn = 1'b1;
    $display("%0.3f ns: apb_presetn high", $realtime);
  endtask

  // Next group boundary at or after the beat being offered
  function automatic int next_group_after(int index);
    int group;
    group = group_of_beat[index];
    if (index == group_start[group])
      return group;
    return group + 1;
  endfunction

  // Drop the beat being offered and wait at the next group, as a sender
  // that is itself reset would.
  task automatic abandon_word();
    in_pause = 1'b1;
    in_valid = 1'b0;
    in_index = group_start[next_group_after(in_index)];
  endtask

  // Descriptor beat of the next group offered at the end of the reset, and
  // accepted within four edges and 100 ns of it.
  task automatic expect_first_cycle_descriptor(realtime released);
    int start;
    start = in_index;
    if (!stimulus[start][FIRST_BIT] || !in_valid)
      report("bench: first-cycle beat is not an offered descriptor");
    while (in_index == start) begin
      core_step();
      if ($realtime - released > 4 * period_ns + CONFIG_SETTLE_NS) begin
        report($sformatf("descriptor offered at the end of the core reset waited %0.1f ns",
                         $realtime - released));
        return;
      end
    end
    $display("%0.3f ns: first-cycle descriptor taken %0.3f ns after the reset", $realtime,
             $realtime - released);
  endtask

  task automatic wait_stream_offers();
    while (!in_valid)
      core_step();
  endtask

  // Tests

  task automatic test_workload();
    int first;
    int last;
    longint span;
    int cap;
    int figure;
    write_config(configs[0]);
    settle_config();
    ready_mode = 1;
    in_gap_percent = 0;
    send_groups(group_count);
    wait_idle();
    check_status_registers();

    // Steady state: leave out the first three code words, which fill the pipeline
    first = 3;
    last = status_total - 1;
    cap = int'(configs[0][5:0]);
    if (last - first < 4 || cap == 0) begin
      report("workload too short for a steady-state figure");
      return;
    end
    span = status_cycle[last] - status_cycle[first];
    figure = int'((span + longint'((last - first) * cap) - 1) / longint'((last - first) * cap));
    $display("code word interval %0.1f cycles at a cap of %0d",
             real'(span) / real'(last - first), cap);
    $display("FIGURE iteration_cycles %0d", figure);
  endtask

  task automatic test_lengths();
    ready_mode = 2;
    ready_percent = 90;
    in_gap_percent = 10;
    send_groups(group_count);
    wait_idle();
    check_status_registers();
    apb_read(CONFIG_ADDRESS, RESET_CONFIG);
  endtask

  task automatic test_caps();
    ready_mode = 2;
    ready_percent = 80;
    in_gap_percent = 5;
    for (int p = 0; p < phase_count; p++) begin
      write_config(configs[p]);
      apb_read(CONFIG_ADDRESS, configs[p]);
      settle_config();
      send_groups(phase_start[p + 1]);
      wait_idle();
    end
    check_status_registers();
  endtask

  task automatic test_backpressure();
    write_config(configs[0]);
    settle_config();
    ready_mode = 2;
    ready_percent = 60;
    stall_chance = 4;
    stall_min = 100;
    stall_max = 3000;
    in_gap_percent = 30;
    send_groups(group_count);
    wait_idle();
    check_status_registers();
  endtask

  // CONFIG writes at random times while code words load, decode and drain
  task automatic test_config();
    int step;
    write_config(configs[0]);
    settle_config();
    ready_mode = 2;
    ready_percent = 85;
    stall_chance = 2;
    stall_min = 50;
    stall_max = 600;
    in_gap_percent = 15;
    send_groups(phase_start[1]);
    step = 0;
    while (in_index < group_start[phase_start[1] - 2]) begin
      wait_ns(100.0 + random_below(900));
      case (step % 6)
        0: write_config(configs[1]);
        1: write_config(configs[2]);
        2: begin
          // two writes in quick succession
          write_config(configs[3]);
          write_config(configs[0]);
        end
        3: begin
          write_config(configs[4]);
          write_config(configs[4]);
        end
        4: write_config(configs[3]);
        default: write_config(configs[(step % 2 == 1) ? 0 : 2]);
      endcase
      apb_read(CONFIG_ADDRESS, config_register);
      step++;
    end
    wait_idle();
    check_status_registers();
    if (step < 6)
      report($sformatf("only %0d CONFIG write steps during traffic", step));

    // CONFIG writes with the crossing idle, at several APB phases
    write_config(configs[0]);
    settle_config();
    ready_mode = 1;
    stall_chance = 0;
    in_gap_percent = 0;
    for (int g = phase_start[1]; g < group_count; g++) begin
      repeat ((g - phase_start[1]) % 7)
        apb_step();
      config_reach(g, (g - phase_start[1]) % 2 == 0 ? 3 : 0, (g - phase_start[1]) % 3 == 2);
      wait_idle();
      settle_config();
    end
    check_status_registers();
  endtask

  // Section "Clocks, resets and crossings" of the specification lets an idle
  // crossing take an APB edge to set the pending flag after a CONFIG write, one
  // to raise the request and three core edges to capture. A code word whose
  // descriptor follows that must decode with the new value, though the interface
  // alone allows the old one, and a write to COUNT just before must not delay it.
  task automatic config_reach(int group, int index, bit after_count);
    realtime written;
    if (after_count)
      apb_write(COUNT_ADDRESS, configs[index], 1'b1);
    write_config(configs[index]);
    written = apb_done_time;
    word_config[word_of_group[group]] = index;
    if (written + config_reach_ns > $realtime)
      wait_ns(written + config_reach_ns - $realtime);
    send_groups(group + 1);
    wait_sent(group + 1);
    if (after_count)
      $display("%0.3f ns: CONFIG %08h written after COUNT, descriptor of group %0d taken %0.3f ns after it",
               $realtime, configs[index], group, group_descriptor_time[group] - written);
    else
      $display("%0.3f ns: CONFIG %08h written, descriptor of group %0d taken %0.3f ns after it",
               $realtime, configs[index], group, group_descriptor_time[group] - written);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [0:16];
    logic [31:0] others [0:4];
    unmapped = '{12'h001, 12'h002, 12'h003, 12'h010, 12'h014, 12'h020, 12'h040, 12'h080, 12'h100,
                 12'h200, 12'h400, 12'h800, 12'h803, 12'h808, 12'h80C, 12'hFFC, 12'hFFF};
    others = '{32'h0000_0302, RESET_CONFIG, 32'h0000_0000, 32'hFFFE_FBC2, 32'h0001_0001};

    // Reset values
    apb_read(CONFIG_ADDRESS, RESET_CONFIG);
    apb_read(STATUS_ADDRESS, 32'h0);
    apb_read(COUNT_ADDRESS, 32'h0);
    apb_read(PARAMS_ADDRESS, PARAMS_VALUE);

    // Field bits only
    apb_write(CONFIG_ADDRESS, 32'hFFFF_FFFF);
    apb_read(CONFIG_ADDRESS, CONFIG_FIELDS);

    // Read-only and unmapped addresses, written with values that CONFIG
    // would show. The walking-one addresses each differ from CONFIG in one bit.
    foreach (others[k]) begin
      apb_write(STATUS_ADDRESS, others[k], 1'b1);
      apb_write(COUNT_ADDRESS, others[k], 1'b1);
      apb_write(PARAMS_ADDRESS, others[k], 1'b1);
      apb_read(CONFIG_ADDRESS, CONFIG_FIELDS);
    end
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], others[i % 5], 1'b1);
      apb_read(unmapped[i], 32'h0, 1'b1);
      apb_read(CONFIG_ADDRESS, CONFIG_FIELDS);
    end
    apb_read(STATUS_ADDRESS, 32'h0);
    apb_read(COUNT_ADDRESS, 32'h0);
    apb_read(PARAMS_ADDRESS, PARAMS_VALUE);

    // Traffic with all fields set, then with another value
    settle_config();
    ready_mode = 1;
    send_groups(phase_start[1]);
    wait_idle();
    check_status_registers();
    apb_write(CONFIG_ADDRESS, configs[2] | 32'hFFFE_F8C0);
    apb_read(CONFIG_ADDRESS, configs[2]);
    apb_write(COUNT_ADDRESS, CONFIG_FIELDS, 1'b1);
    apb_write(12'h800, RESET_CONFIG, 1'b1);
    settle_config();
    send_groups(group_count);
    wait_idle();
    check_status_registers();
    apb_write(STATUS_ADDRESS, 32'h0, 1'b1);
    apb_read(PARAMS_ADDRESS, PARAMS_VALUE);
  endtask

  task automatic test_framing();
    write_config(configs[0]);
    settle_config();
    ready_mode = 2;
    ready_percent = 70;
    in_gap_percent = 20;
    send_groups(group_count);
    wait_idle();
    check_status_registers();
  endtask

  // Core reset in the given group after its first three beats. The sender
  // either drops the word or keeps its beat valid through the reset.
  task automatic core_reset_in_word(int group, bit keep_beat);
    realtime released;
    wait_sent(group);
    while (in_index < group_start[group] + 3)
      core_step();
    core_reset_assert();

    // APB keeps working during a core reset
    fork
      apb_read(CONFIG_ADDRESS, config_register);
      begin
        repeat (5)
          core_step();
        if (!keep_beat)
          abandon_word();
        repeat (15)
          core_step();
      end
    join

    core_reset_release();
    released = $realtime;
    if (!keep_beat) begin
      // stream beat and APB transfer in the first cycle after the reset
      offer_beat();
      in_pause = 1'b0;
      fork
        apb_read(CONFIG_ADDRESS, config_register);
        expect_first_cycle_descriptor(released);
      join
    end
  endtask

  // Core reset while the sender holds the given beat of a group valid. The
  // beat is offered after edge 2 of the reset, so it waits through the reset
  // and is then taken and discarded with the rest of its code word.
  task automatic core_reset_holding(int group, int beat, real offset, int resume_group);
    longint start;
    wait_idle();
    in_end = group_start[group] + beat;
    start = core_cycle;
    while (in_index < in_end || in_valid) begin
      core_step();
      if (core_cycle - start > 50000) begin
        report($sformatf("input stalled before beat %0d of group %0d", beat, group));
        finish_fail();
      end
    end
    core_reset_assert(offset);
    repeat (2)
      @(posedge core_clk);
    in_end = group_start[resume_group];
    repeat (20)
      core_step();
    if (!in_valid || in_index != group_start[group] + beat)
      report($sformatf("beat %0d of group %0d was not held through the core reset", beat, group));
    core_reset_release();
    wait_idle();
    check_status_registers();
  endtask

  task automatic test_core_reset();
    longint blocked;

    ready_mode = 1;
    in_gap_percent = 10;

    // One CONFIG write, then a reset in mid code word, sender restarts
    write_config(configs[1]);
    settle_config();
    send_groups(phase_start[1]);
    core_reset_in_word(phase_start[0] + 3, 1'b0);
    wait_idle();
    check_status_registers();

    // Two writes in all, then a reset where the sender holds its beat
    write_config(configs[3]);
    settle_config();
    ready_mode = 2;
    ready_percent = 75;
    in_gap_percent = 0;
    send_groups(phase_start[2]);
    core_reset_in_word(phase_start[1] + 3, 1'b1);
    wait_idle();
    check_status_registers();

    // Output buffer full and out_ready low
    ready_mode = 0;
    in_gap_percent = 0;
    send_groups(phase_start[3]);
    blocked = 0;
    while (blocked < 3000 && in_index < in_end) begin
      core_step();
      blocked = in_valid && !in_ready ? blocked + 1 : 0;
    end
    if (blocked < 3000 || !out_valid)
      report("output buffer did not fill while out_ready was low");
    core_reset_assert();
    repeat (5)
      core_step();
    abandon_word();
    repeat (15)
      core_step();
    core_reset_release();
    ready_mode = 1;
    repeat (300) begin
      core_step();
      if (out_valid)
        report("out_valid after a core reset with no new code word");
    end
    in_pause = 1'b0;
    wait_idle();
    check_status_registers();

    // Two more writes, four in all, then a reset with a restart
    ready_mode = 2;
    ready_percent = 90;
    in_gap_percent = 10;
    write_config(configs[2]);
    write_config(configs[1]);
    settle_config();
    send_groups(phase_start[4]);
    core_reset_in_word(phase_start[3] + 2, 1'b0);
    wait_idle();
    check_status_registers();
    apb_read(CONFIG_ADDRESS, configs[1]);

    // Held beats: second mask beat of N = 512, last LLR beats of N = 128 and
    // N = 32, and an LLR beat of N = 256 that would pass for a descriptor of
    // N = 32 with enough beats behind it to complete
    ready_mode = 2;
    ready_percent = 80;
    in_gap_percent = 5;
    core_reset_holding(phase_start[4] + 1, 2, 0.1, phase_start[4] + 3);
    core_reset_holding(phase_start[4] + 3, 5, 0.5, phase_start[4] + 5);
    core_reset_holding(phase_start[4] + 5, 2, 0.93, phase_start[4] + 7);
    if (stimulus[group_start[phase_start[4] + 7] + 6][3:0] != 4'd5)
      report("bench: held beat of the last core reset does not look like a descriptor");
    core_reset_holding(phase_start[4] + 7, 6, 0.3, group_count);
  endtask

  task automatic test_apb_reset();
    ready_mode = 2;
    ready_percent = 80;
    in_gap_percent = 10;

    // One write, then a reset in mid traffic with a transfer waiting in it
    write_config(configs[1]);
    settle_config();
    send_groups(phase_start[1]);
    wait_sent(phase_start[0] + 3);
    apb_reset_assert();
    repeat (4)
      apb_step();
    fork
      apb_read(PARAMS_ADDRESS, PARAMS_VALUE);
      begin
        repeat (10)
          apb_step();
        apb_reset_release();
      end
    join
    apb_read(CONFIG_ADDRESS, RESET_CONFIG);
    wait_idle();
    check_status_registers();

    // Two writes, then a reset with stream and APB accesses in its first cycle
    write_config(configs[2]);
    write_config(configs[3]);
    apb_read(CONFIG_ADDRESS, configs[3]);
    settle_config();
    send_groups(phase_start[1] + 4);
    wait_sent(phase_start[1] + 4);
    in_pause = 1'b1;
    send_groups(phase_start[2]);
    apb_reset_assert();
    repeat (10)
      apb_step();
    apb_reset_release();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = CONFIG_ADDRESS;
    if (!in_valid)
      offer_beat();
    in_pause = 1'b0;
    apb_read(CONFIG_ADDRESS, RESET_CONFIG, 1'b0, 1'b1);
    wait_idle();
    check_status_registers();

    // Reset while idle: STATUS and COUNT read 0 until a code word completes
    wait_ns(200.0);
    apb_reset_assert();
    repeat (10)
      apb_step();
    apb_reset_release();
    apb_read(STATUS_ADDRESS, 32'h0);
    apb_read(COUNT_ADDRESS, 32'h0);
    apb_read(CONFIG_ADDRESS, RESET_CONFIG);
    send_groups(group_count);
    wait_idle();
    check_status_registers();
  endtask

  // Core reset with a code word waiting in the output buffer and junk beats
  // streaming, so that in_ready and out_valid are high when the pin falls.
  // Edges 1 and 2 still transfer (the output beats only when drain is set),
  // edge 3 and later do not.
  task automatic core_gating(int group, real offset, bit drain);
    longint start;
    ready_mode = 0;
    send_groups(group + 1);
    start = core_cycle;
    while (queue_word.size() == 0 || !out_valid || in_index < in_end) begin
      core_step();
      if (core_cycle - start > 20000) begin
        report($sformatf("code word of group %0d never reached the output", group));
        finish_fail();
      end
    end
    junk_mode = 1'b1;
    repeat (12)
      core_step();
    if (!in_ready || !out_valid)
      report($sformatf("in_ready %b out_valid %b before the core reset, expected both high",
                       in_ready, out_valid));

    core_reset_assert(offset);
    if (drain) begin
      ready_mode = 1;
      out_ready = 1'b1;
    end
    repeat (GATE_EDGES)
      @(posedge core_clk);
    #(core_late_ns);
    for (int e = 1; e <= GATE_EDGES; e++) begin
      if (e <= 2 && !(gate_ready[e] && gate_in_fire[e] && gate_valid[e] && gate_out_fire[e] == drain))
        report($sformatf("edge %0d after core_rst_n fell (%0.2f of a period after an edge): in_ready %b taken %b out_valid %b taken %b, expected 1 1 1 %b",
                         e, offset, gate_ready[e], gate_in_fire[e], gate_valid[e], gate_out_fire[e], drain));
      if (e > 2 && (gate_ready[e] || gate_valid[e]))
        report($sformatf("edge %0d after core_rst_n fell (%0.2f of a period after an edge): in_ready %b out_valid %b, expected 0 0",
                         e, offset, gate_ready[e], gate_valid[e]));
    end
    core_reset_release();

    // junk before the next descriptor is taken and discarded
    start = junk_taken;
    while (junk_taken < start + 5)
      core_step();
    junk_mode = 1'b0;
  endtask

  // APB reset falling between edges 0 and 1, counted as in the interface,
  // around one transfer whose access phase is at the given edge. Edges 1 and 2
  // complete, and a later access phase waits for the end of the reset.
  task automatic apb_gating(real offset, int access_edge, int kind, logic [31:0] value);
    logic [31:0] previous;
    logic [31:0] read_data;
    logic [31:0] want;
    bit error;
    bit write;
    logic [11:0] address;
    previous = config_register;
    write = kind == 2;
    address = kind == 0 ? PARAMS_ADDRESS : CONFIG_ADDRESS;
    apb_step();
    fork
      begin
        repeat (access_edge + 3)
          apb_step();
        apb_access(write, address, value, read_data, error);
      end
      begin
        repeat (6)
          @(posedge apb_pclk);
        #(offset);
        apb_presetn = 1'b0;
        repeat (10)
          @(posedge apb_pclk);
        apb_reset_release();
      end
    join

    // completion edge and data
    if (access_edge <= 2 && apb_done_fall_edge != access_edge)
      report($sformatf("APB %s of %03h with its access phase at edge %0d of the reset (%0.3f ns after an edge) completed at edge %0d",
                       write ? "write" : "read", address, access_edge, offset,
                       apb_done_fall_edge));
    if (access_edge > 2 && (apb_done_fall_edge >= 0 || apb_done_high_edges < 5))
      report($sformatf("APB %s of %03h with its access phase at edge %0d of the reset (%0.3f ns after an edge) completed inside the reset",
                       write ? "write" : "read", address, access_edge, offset));
    want = kind == 0 ? PARAMS_VALUE : write ? 32'h0 : access_edge <= 2 ? previous : RESET_CONFIG;
    if (error !== 1'b0 || (!write && read_data !== want))
      report($sformatf("APB %s of %03h at edge %0d of the reset: %08h pslverr %b, expected %08h pslverr 0",
                       write ? "write" : "read", address, access_edge, read_data, error, want));

    // a write held across the reset lands after it
    want = write && access_edge > 2 ? value & CONFIG_FIELDS : RESET_CONFIG;
    apb_read(CONFIG_ADDRESS, want);
  endtask

  task automatic test_gating();
    real core_offsets [0:8];
    real apb_offsets [0:7];
    core_offsets = '{0.02, 0.13, 0.25, 0.38, 0.5, 0.62, 0.75, 0.87, 0.98};
    apb_offsets = '{0.013, 0.7, 1.3, 2.1, 2.5, 3.4, 4.2, 4.987};

    // a cap of 1 keeps the code words short
    write_config(configs[0]);
    settle_config();
    in_gap_percent = 0;
    for (int k = 0; k < 18; k++)
      core_gating(phase_start[0] + k, core_offsets[k % 9], k >= 9);
    ready_mode = 2;
    ready_percent = 80;
    send_groups(phase_start[2]);
    wait_idle();
    check_status_registers();

    // transfers at edges 1, 2 and 3 of APB resets
    for (int k = 0; k < 8; k++)
      for (int access = 1; access <= 3; access++)
        apb_gating(apb_offsets[k], access, (k + access) % 3, configs[2 + (k % 2)]);
    settle_config();
    send_groups(group_count);
    wait_idle();
    check_status_registers();
    apb_read(CONFIG_ADDRESS, config_register);
  endtask

  // Status of a code word as the model gives it under any CONFIG value that
  // the code word may have decoded with
  function automatic bit model_status(int group, logic [19:0] status);
    int word;
    int mask;
    word = word_of_group[group];
    mask = allowed_configs(group_descriptor_time[group], $realtime);
    for (int c = 0; c < config_count; c++)
      if (mask[c] && expected_beat(word, c, 8)[19:0] === status)
        return 1'b1;
    return 1'b0;
  endfunction

  // Core reset the given number of edges after a code word completes, while
  // its status transfer may be in flight. STATUS and COUNT must then read the
  // pair from before that code word or the pair that it made. The shift moves
  // the completion against the APB clock.
  task automatic status_reset(int group, int delay, real offset, real shift);
    logic [19:0] old_status;
    int old_count;
    logic [31:0] status_read;
    logic [31:0] count_read;
    bit status_error;
    bit count_error;
    bit old_pair;
    bit new_pair;

    // first code word settles in STATUS and COUNT
    send_groups(group + 1);
    wait_idle();
    check_status_registers();
    old_status = last_status;
    old_count = words_since_core_reset;

    // The second enters the output buffer at the edge before out_valid
    // rises, and updates the status there.
    wait_ns(shift);
    send_groups(group + 2);
    @(posedge out_valid);
    repeat (delay - 1)
      @(posedge core_clk);
    #(period_ns * offset);
    core_rst_n = 1'b0;
    core_epoch++;
    $display("%0.3f ns: core_rst_n low %0d edges after a code word completed", $realtime, delay);
    repeat (20)
      core_step();
    core_reset_release();
    wait_ns(2 * CONFIG_SETTLE_NS);

    apb_access(1'b0, STATUS_ADDRESS, '0, status_read, status_error);
    apb_access(1'b0, COUNT_ADDRESS, '0, count_read, count_error);
    if (status_error || count_error)
      report("pslverr on a read of STATUS or COUNT");
    old_pair = status_read == {12'h000, old_status} && count_read == 32'(old_count);
    new_pair = model_status(group + 1, status_read[19:0]) && status_read[31:20] == 12'h000
               && count_read == 32'(old_count + 1);
    if (!old_pair && !new_pair)
      report($sformatf("core reset %0d edges after a code word completed: STATUS %08h COUNT %08h, expected %05h %0d or the code word's status and %0d",
                       delay, status_read, count_read, old_status, old_count, old_count + 1));
    $display("%0.3f ns: core reset %0d edges after completion (shift %0.2f ns) left the %s pair",
             $realtime, delay, shift, new_pair ? "new" : "old");
  endtask

  // APB reset around a CONFIG write, whose access phase is at the given edge
  // of the reset (negative: before the pin falls), with code words decoding
  task automatic config_reset(real offset, int access_edge, logic [31:0] old_value,
                              logic [31:0] value, int last_group);
    logic [31:0] read_data;
    bit error;
    write_config(old_value);
    settle_config();
    send_groups(last_group);
    apb_step();
    fork
      begin
        repeat (access_edge + 3)
          apb_step();
        apb_access(1'b1, CONFIG_ADDRESS, value, read_data, error);
      end
      begin
        repeat (6)
          @(posedge apb_pclk);
        #(offset);
        apb_presetn = 1'b0;
        $display("%0.3f ns: apb_presetn low, CONFIG write at edge %0d", $realtime, access_edge);
        repeat (8)
          @(posedge apb_pclk);
        apb_reset_release();
      end
    join
    wait_ns(150.0);
    apb_read(CONFIG_ADDRESS, access_edge > 2 ? value : RESET_CONFIG);
  endtask

  task automatic test_crossing();
    int delays [0:17];
    real offsets [0:4];
    int group;
    int count;
    delays = '{1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 4, 5, 7, 10, 15, 22, 30, 40};
    offsets = '{0.07, 0.31, 0.55, 0.79, 0.93};

    write_config(configs[0]);
    settle_config();
    ready_mode = 1;
    in_gap_percent = 0;
    for (int k = 0; k < 18; k++)
      status_reset(phase_start[0] + 2 * k, delays[k], offsets[k % 5], 1.3 * (k % 4));

    // STATUS and COUNT keep their pair through a core reset with nothing in flight
    group = phase_start[0] + 36;
    send_groups(group + 1);
    wait_idle();
    check_status_registers();
    count = words_since_core_reset;
    core_reset_assert();
    repeat (5)
      core_step();
    apb_read(STATUS_ADDRESS, {12'h000, last_status});
    apb_read(COUNT_ADDRESS, 32'(count));
    repeat (15)
      core_step();
    core_reset_release();
    wait_ns(2 * CONFIG_SETTLE_NS);
    apb_read(STATUS_ADDRESS, {12'h000, last_status});
    apb_read(COUNT_ADDRESS, 32'(count));
    send_groups(group + 2);
    wait_idle();
    check_status_registers();

    // APB resets around CONFIG writes while code words decode
    ready_mode = 2;
    ready_percent = 85;
    in_gap_percent = 10;
    for (int k = 0; k < 16; k++)
      config_reset(k < 8 ? 0.013 + 0.61 * k : 4.987 - 0.53 * (k - 8), k % 8 - 3, configs[0],
                   configs[1], phase_start[1] + 3 * (k + 1));
    send_groups(group_count);
    wait_idle();
    check_status_registers();
  endtask

  // Everything at once: random framing, gaps, stalls and CONFIG writes
  task automatic test_mixed();
    int writes;
    write_config(configs[0]);
    settle_config();
    ready_mode = 2;
    ready_percent = 70;
    stall_chance = 3;
    stall_min = 20;
    stall_max = 1500;
    in_gap_percent = 20;
    send_groups(group_count);
    writes = 0;
    while (in_index < group_start[group_count - 4]) begin
      wait_ns(200.0 + random_below(2000));
      write_config(configs[random_below(config_count)]);
      if (random_below(4) == 0)
        write_config(configs[random_below(config_count)]);
      writes++;
    end
    wait_idle();
    check_status_registers();
    if (writes < 5)
      report($sformatf("only %0d CONFIG write steps during traffic", writes));
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    #1;
    limit_ns = 100000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    report($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
    finish_fail();
  end

  // Main sequence
  initial begin
    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    prng = 32'h2545_F491;
    core_drive_ns = period_ns * 0.1;
    core_late_ns = period_ns * 0.2;
    config_reach_ns = 4 * APB_HALF_NS + 3 * period_ns;

    error_count = 0;
    first_error = "";
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    in_index = 0;
    in_end = 0;
    in_gap_percent = 0;
    ready_mode = 0;
    ready_percent = 100;
    stall_chance = 0;
    stall_min = 0;
    stall_max = 0;
    stall_left = 0;
    core_edge_time = 0;
    core_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_epoch = 0;
    core_armed = 1'b0;
    in_fired = 1'b0;
    last_out_valid = 1'b0;
    last_out_ready = 1'b0;
    last_out_beat = '0;
    head_beat = 0;
    head_mask = 0;
    head_seen = 1'b0;
    head_valid_time = 0;
    words_dropped = 0;
    words_checked = 0;
    words_with_choice = 0;
    beats_checked = 0;
    words_since_core_reset = 0;
    last_status = '0;
    status_seen = 1'b0;
    status_total = 0;
    apb_edge_time = 0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_armed = 1'b0;
    apb_done = 1'b0;
    apb_done_data = '0;
    apb_done_error = 1'b0;
    apb_done_time = 0;
    apb_setup_normal = 1'b0;
    config_register = RESET_CONFIG;
    event_count = 0;
    add_config_event(RESET_CONFIG, 0, 0);

    load_case();

    // Both resets from time 0, released apart and between edges
    repeat (12)
      @(posedge apb_pclk);
    apb_reset_release();
    repeat (20)
      @(posedge core_clk);
    core_reset_release();
    repeat (8)
      apb_step();

    case (test_name)
      "workload": test_workload();
      "lengths": test_lengths();
      "caps": test_caps();
      "backpressure": test_backpressure();
      "config": test_config();
      "registers": test_registers();
      "framing": test_framing();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "mixed": test_mixed();
      "gating": test_gating();
      "crossing": test_crossing();
      default: report($sformatf("unknown test %s", test_name));
    endcase

    // Every code word accounted for
    repeat (50)
      core_step();
    if (queue_word.size() != 0)
      report($sformatf("%0d code word(s) never came out", queue_word.size()));
    if (words_checked == 0)
      report("no code word was checked");
    $display("%s: %0d code words checked (%0d beats), %0d dropped by resets, %0d cycles",
             test_name, words_checked, beats_checked, words_dropped, core_cycle);
    $display("%0d code word(s) could take either of two CONFIG values, %0d CONFIG events",
             words_with_choice, event_count);
    check_errors();
    $display("BENCH PASS");
    $finish;
  end

endmodule
