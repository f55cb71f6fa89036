// ============================================================================
// cholet_rtb_tb.sv : self-checking top-level testbench of cholet_rtb
// ============================================================================

`timescale 1ns/1ps

module cholet_rtb_tb;

  import rtb_ref_model_pkg::*;
  import rtb_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real          core_period_ns = 1.0;
  real          link_period_ns = 1.0;
  real          link_phase_ns  = 0.37;
  string        test_name      = "workload";
  int           seed           = 1;
  int           trace_stream   = -1;

  logic         core_clk   = 0;
  logic         link_clk   = 0;
  logic         core_rst_n = 1;
  logic         link_rst_n = 1;

  logic         in_valid  = 0;
  logic         in_ready;
  logic [255:0] in_data   = '0;
  logic         in_sop    = 0;
  logic         in_eop    = 0;
  logic [23:0]  in_attr   = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1;
  logic [31:0]  cpl_data;
  logic         ack_valid = 0;
  logic         ack_ready;
  logic [63:0]  ack_data  = '0;
  logic         eg_valid;
  logic         eg_ready  = 1;
  logic [255:0] eg_data;
  logic         eg_sop;
  logic         eg_eop;
  logic [4:0]   eg_stream;
  logic         eg_replay;
  logic         scan_en   = 0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;
  logic         monitor_enable = 0;

  cholet_rtb dut (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_attr    (in_attr),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .ack_data   (ack_data),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .eg_stream  (eg_stream),
    .eg_replay  (eg_replay)
  );

  rtb_port_monitor monitor (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .enable     (monitor_enable),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .eg_stream  (eg_stream),
    .eg_replay  (eg_replay)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  rtb_ref_model  model;
  rtb_random     random;
  rtb_link_layer link;
  rtb_traffic    traffic;

  longint       core_cycle          = 0;
  longint       link_cycle          = 0;
  longint       watchdog_cycles     = 200000;
  longint       stop_cycle          = -1;

  // engine
  rtb_request   engine_queue[$];
  rtb_request   current             = null;
  int           beat                = 0;
  bit           traffic_on          = 0;
  int           gap_percent         = 0;
  int           beat_gap_percent    = 0;
  int           reader_period       = 0;
  longint       next_read_cycle     = 0;
  real          engine_start_ns     = 0;

  // counters
  longint       ingress_beats       = 0;
  longint       ingress_refused     = 0;
  longint       in_ready_low_cycles = 0;
  longint       egress_flits        = 0;
  longint       egress_elements     = 0;
  longint       egress_replay_flits = 0;
  longint       egress_stream_flits[STREAM_SLOTS];
  longint       completions         = 0;
  real          last_accept_ns[STREAM_SLOTS];
  real          last_sop_ns[STREAM_SLOTS];

  // ready patterns: 0 always, 1 random, 2 bursts
  int           eg_mode             = 0;
  int           eg_percent          = 100;
  int           cpl_mode            = 0;
  int           cpl_percent         = 100;
  bit           cpl_hold            = 0;
  bit           eg_hold             = 0;

  // streams whose replay is over, so none of their flits is a replay
  bit           replay_over[STREAM_SLOTS];

  // order of completion words after a hold
  int           order_capture       = 0;
  int           order_kinds[$];

  // arbitration order: 0 new, 1 replay
  bit           order_check         = 0;
  int           order_last          = -1;
  int           order_first_stream  = -1;
  int           order_firsts        = 0;
  longint       order_flits         = 0;

  // nacks whose replay latency was measured by the bench
  int           latency_measured    = 0;

  // start flits and taken messages of one watched stream
  int           watched_stream      = -1;
  logic [15:0]  watched_sequence[$];
  bit           watched_replay[$];
  real          watched_appear_ns[$];
  logic [63:0]  watched_message[$];
  real          watched_message_ns[$];

  // egress appearance
  real          previous_link_ns    = 0;
  bit           flit_waiting        = 0;
  real          appear_ns           = 0;

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_stream=%d", trace_stream));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    link_period_ns = core_period_ns;
    if (test_name == "stress" && seed % 2 == 0)
      link_period_ns = core_period_ns * 1.37;
    else if (test_name == "stress")
      link_period_ns = core_period_ns * 0.93;
    model   = new(core_period_ns);
    model.replay_end_valid = link_period_ns == core_period_ns;
    model.link_period_ns   = link_period_ns;
    random  = new(longint'(seed) * 1000 + test_name.len());
    link    = new(model, random);
    traffic = new(random);
    link.trace_stream = trace_stream;
    foreach (last_accept_ns[s]) begin
      last_accept_ns[s]    = 0;
      last_sop_ns[s]       = 0;
      egress_stream_flits[s] = 0;
      replay_over[s]         = 0;
    end
  end

  initial begin
    #0.001;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(link_phase_ns);
    forever begin
      #(link_period_ns / 2.0);
      link_clk = ~link_clk;
    end
  end

  // ==========================================================================
  // Transmit engine
  // ==========================================================================

  function automatic int outstanding_flits();
    return current == null ? 0 : current.beats.size() - beat;
  endfunction

  function automatic int outstanding_records();
    return (current != null && beat == 0) ? 1 : 0;
  endfunction

  task automatic present_beat();
    in_valid <= 1;
    in_data  <= current.beats[beat];
    in_sop   <= beat == 0;
    in_eop   <= beat == current.beats.size() - 1;
    in_attr  <= beat == 0 ? current.attr() : 24'(random.next());
  endtask

  always @(posedge core_clk) begin
    bit transfer;
    core_cycle++;
    transfer = in_valid && in_ready;

    if (core_rst_n && !in_ready)
      in_ready_low_cycles++;
    if (in_valid && !in_ready && core_rst_n)
      ingress_refused++;

    // beat taken at this edge
    if (transfer && current != null) begin
      // the block decides a request at its first beat
      if (beat == 0) begin
        current.first_ns     = $realtime;
        current.first_cycle  = core_cycle;
        current.stall_cycles = in_ready_low_cycles;
        current.last_ns      = 1.0e18;
        if (current.stream < STREAM_SLOTS)
          last_accept_ns[current.stream] = current.first_ns;
        if (current.stream == trace_stream)
          $display("trace %0.3f ns: request opcode %0d beats %0d fence %0d small %0d ordered %0d destination %0d accepted", $realtime,
                   current.opcode, current.beats.size(), current.fence, current.small_flag, current.ordered, current.destination);
        model.request_accepted(current);
        if (current.opcode == OP_CONFIG_WRITE && (current.beats[0][7:0] == REG_PRESCALE || current.beats[0][7:0] == REG_TIMEOUT))
          link.follow_write($realtime);
      end
      ingress_beats++;
      beat++;
      if (beat == current.beats.size()) begin
        current.last_ns    = $realtime;
        current.last_cycle = core_cycle;
        current = null;
        beat    = 0;
      end
    end

    // a core reset loses the request in progress
    if (!core_rst_n && current != null && beat > 0) begin
      current = null;
      beat    = 0;
    end

    // background register reads
    if (reader_period > 0 && core_cycle >= next_read_cycle && core_rst_n) begin
      next_read_cycle = core_cycle + reader_period;
      engine_queue.push_back(rtb_traffic::config_request(OP_CONFIG_READ, random.range(0, 7), 0, traffic.config_stream));
    end
    if (traffic_on)
      while (engine_queue.size() < 4)
        engine_queue.push_back(traffic.next());

    // next beat
    if (in_valid && !transfer && current != null) begin
      // hold until taken
    end else if (current != null) begin
      if (random.chance(beat_gap_percent))
        in_valid <= 0;
      else
        present_beat();
    end else if (engine_queue.size() > 0 && model.can_send(engine_queue[0].beats.size(), engine_queue[0].from_traffic ? 4 : 0)
                 && $realtime >= engine_start_ns && !random.chance(gap_percent)) begin
      current = engine_queue.pop_front();
      beat    = 0;
      model.reserve(current.beats.size(), 1);
      present_beat();
    end else if (engine_queue.size() > 0 && !core_rst_n && !model.credits_loaded) begin
      // offered through the reset and taken once the absolute credits are in
      current = engine_queue.pop_front();
      beat    = 0;
      present_beat();
    end else begin
      in_valid <= 0;
      in_sop   <= 0;
      in_eop   <= 0;
    end

    // stop shortly after a failure
    if (failure_count > 0 && stop_cycle < 0)
      stop_cycle = core_cycle + 20;
    if (stop_cycle >= 0 && core_cycle >= stop_cycle) begin
      // the worst latency so far still reaches the figure
      if (model.worst_latency >= 0)
        $display("FIGURE replay_latency_cycles %0d", model.worst_latency);
      $display("run %s stopped after a failure at core cycle %0d", test_name, core_cycle);
      $finish;
    end
    if (core_cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog: %s did not finish in %0d core cycles", test_name, watchdog_cycles));
      $finish;
    end
  end

  // ==========================================================================
  // Ack port driver
  // ==========================================================================

  always @(posedge core_clk) begin
    logic [63:0] message;
    bit          taken;
    taken = ack_valid && ack_ready;
    if (taken && int'(ack_data[52:48]) == trace_stream)
      $display("trace %0.3f ns: ack kind %0d sequence %0d taken, acknowledged %0d, waiting %0d", $realtime, ack_data[63:62],
               ack_data[15:0], model.stream_state[trace_stream].acked, model.stream_state[trace_stream].waiting_restart);
    if (taken)
      model.ack_accepted(ack_data);
    if (taken && int'(ack_data[52:48]) == watched_stream) begin
      watched_message.push_back(ack_data);
      watched_message_ns.push_back($realtime);
    end
    if (core_rst_n)
      link.tick($realtime);
    if (!ack_valid || taken) begin
      if (link.next_message($realtime, message)) begin
        ack_valid <= 1;
        ack_data  <= message;
      end else begin
        ack_valid <= 0;
      end
    end
  end

  // ==========================================================================
  // Completion port
  // ==========================================================================

  always @(posedge core_clk) begin
    if (core_rst_n && monitor_enable)
      model.check_credit_bound(cpl_valid, cpl_data);
    if (core_rst_n && monitor_enable && core_cycle % 32 == 0)
      model.check_pending_rewinds($realtime);
    if (cpl_valid && cpl_ready && core_rst_n) begin
      if (trace_stream >= 0 && cpl_data[31:28] != KIND_CREDIT)
        $display("trace %0.3f ns: completion word 0x%08h", $realtime, cpl_data);
      completions++;
      if (order_capture > 0) begin
        order_kinds.push_back(int'(cpl_data[31:28]));
        order_capture--;
      end
      model.completion_word(cpl_data, outstanding_flits(), outstanding_records());
    end
    case (cpl_mode)
      0:       cpl_ready <= !cpl_hold;
      1:       cpl_ready <= !cpl_hold && random.chance(cpl_percent);
      default: cpl_ready <= !cpl_hold && ((core_cycle / 40) % 4 != 0);
    endcase
  end

  // ==========================================================================
  // Egress port and receiver
  // ==========================================================================

  always @(posedge link_clk) begin
    longint sequence_number;
    bit     restart;
    int     tag;
    link_cycle++;

    // time at which the flit now offered first showed at the port
    if (eg_valid && !flit_waiting)
      appear_ns = previous_link_ns;
    flit_waiting     = eg_valid && !eg_ready;
    previous_link_ns = $realtime;

    if (eg_valid && eg_ready && link_rst_n && core_rst_n) begin
      egress_flits++;
      egress_elements += (eg_sop && eg_data[34:33] != 0) ? longint'(eg_data[34:33]) : 1;
      egress_stream_flits[eg_stream]++;
      if (eg_replay)
        egress_replay_flits++;
      if (eg_sop && int'(eg_stream) == trace_stream)
        $display("trace %0.3f ns: start flit sequence %0d epoch %0d length %0d replay %0d restart %0d fence %0d elements %0d",
                 $realtime, eg_data[63:48], eg_data[47:40], eg_data[37:35] + 1, eg_replay, eg_data[39], eg_data[38], eg_data[34:33]);
      if (eg_sop) begin
        last_sop_ns[eg_stream] = appear_ns;
        link.packet_start(eg_stream);
      end
      if (eg_sop && int'(eg_stream) == watched_stream) begin
        watched_sequence.push_back(eg_data[63:48]);
        watched_replay.push_back(eg_replay);
        watched_appear_ns.push_back(appear_ns);
      end

      // While replay and new flits both wait they alternate. The first flit of
      // a rewound stream goes ahead of both and takes no turn.
      if (order_check) begin
        if (eg_replay && eg_sop && int'(eg_stream) == order_first_stream) begin
          order_first_stream = -1;
          order_firsts++;
        end else begin
          if (order_last == int'(eg_replay))
            bench_fail($sformatf("two %0s flits in a row while replay and new flits both wait (stream %0d)",
                                 eg_replay ? "replay" : "new", eg_stream));
          order_last = int'(eg_replay);
          order_flits++;
        end
      end
      if (eg_replay && replay_over[eg_stream])
        bench_fail($sformatf("stream %0d flit with eg_replay set after its replay was over", eg_stream));
      if (model.egress_flit(eg_stream, eg_sop, eg_eop, eg_replay, eg_data, $realtime, appear_ns, sequence_number, restart, tag))
        link.packet(eg_stream, sequence_number, restart, tag, $realtime);
    end

    if (!eg_ready || !link_rst_n || !core_rst_n)
      model.link_ready_since_ns = $realtime;
    case (eg_mode)
      0:       eg_ready <= !eg_hold;
      1:       eg_ready <= !eg_hold && random.chance(eg_percent);
      default: eg_ready <= !eg_hold && ((link_cycle / 50) % 3 != 0);
    endcase
  end

  // ==========================================================================
  // Egress watch after idle
  // ==========================================================================

  // The word expected next at egress, with the bits that must match
  bit           watch_on        = 0;
  logic [255:0] watch_data      = '0;
  logic [255:0] watch_mask      = '0;
  logic [7:0]   watch_tags      = '0;
  int           watch_rises     = 0;
  int           watch_taken     = 0;
  bit           watch_valid_q   = 0;
  logic [263:0] watch_rise_word = '0;
  real          watch_rise_ns   = 0;

  // streams whose next flit must start a replay, after a link reset
  bit           replay_first[STREAM_SLOTS];

  always @(posedge link_clk) begin
    logic [263:0] word;
    word = {eg_data, eg_sop, eg_eop, eg_stream, eg_replay};
    if (watch_on && link_rst_n && core_rst_n) begin
      // the word is on eg_data at the edge at which eg_valid rises
      if (eg_valid && !watch_valid_q) begin
        watch_rises++;
        watch_rise_ns   = $realtime;
        watch_rise_word = word;
        if (watch_rises > 1)
          bench_fail($sformatf("egress word offered again after idle (eg_valid rises %0d times): stream %0d sop %0d replay %0d sequence %0d",
                               watch_rises, eg_stream, eg_sop, eg_replay, eg_data[63:48]));
        else if ((eg_data & watch_mask) !== (watch_data & watch_mask) || word[7:0] !== watch_tags)
          bench_fail($sformatf("eg_data at the rise of eg_valid after idle is not the expected word: stream %0d sop %0d eop %0d replay %0d sequence %0d, expected stream %0d sop %0d eop %0d replay %0d sequence %0d",
                               eg_stream, eg_sop, eg_eop, eg_replay, eg_data[63:48], watch_tags[5:1], watch_tags[7],
                               watch_tags[6], watch_tags[0], watch_data[63:48]));
      end

      // taken once, as it was offered
      if (eg_valid && eg_ready) begin
        watch_taken++;
        if (watch_taken > 1)
          bench_fail($sformatf("%0d egress words taken after idle where one was expected", watch_taken));
        else if (word !== watch_rise_word)
          bench_fail("egress word taken after idle differs from the word at the rise of eg_valid");
      end
    end
    watch_valid_q = eg_valid && link_rst_n && core_rst_n;
  end

  always @(posedge link_clk) begin
    if (eg_valid && eg_ready && link_rst_n && core_rst_n && replay_first[eg_stream]) begin
      replay_first[eg_stream] = 0;
      if (!eg_sop || !eg_replay)
        bench_fail($sformatf("stream %0d first flit after the link reset has sop %0d and replay %0d, so a flit from before the reset left after it",
                             eg_stream, eg_sop, eg_replay));
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_core(longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_engine_idle();
    while (engine_queue.size() > 0 || current != null)
      @(posedge core_clk);
  endtask

  // The bench's own requests go ahead of queued traffic, which keeps a
  // credit reserve for them, so a register write gets out even when traffic
  // has filled the log.
  task automatic push(rtb_request request);
    int place;
    place = engine_queue.size();
    foreach (engine_queue[i])
      if (engine_queue[i].from_traffic && place == engine_queue.size())
        place = i;
    engine_queue.insert(place, request);
  endtask

  task automatic config_write(int address, int value);
    if (trace_stream >= 0)
      $display("trace %0.3f ns: configuration write %0d = 0x%0h queued", $realtime, address, value);
    push(rtb_traffic::config_request(OP_CONFIG_WRITE, address, value, traffic.config_stream));
  endtask

  task automatic config_read(int address, int stream = -1);
    push(rtb_traffic::config_request(OP_CONFIG_READ, address, 0, stream < 0 ? traffic.config_stream : stream));
  endtask

  task automatic wait_reads();
    longint limit;
    limit = core_cycle + 5000;
    wait_engine_idle();
    while (model.reads.size() > 0 && core_cycle < limit)
      @(posedge core_clk);
    if (model.reads.size() > 0)
      bench_fail($sformatf("%0d read responses missing", model.reads.size()));
  endtask

  task automatic wait_sent(int stream, longint sequence_number, int cycles = 3000);
    longint limit;
    limit = core_cycle + cycles;
    while (model.stream_state[stream].max_sent < sequence_number && core_cycle < limit)
      @(posedge core_clk);
    if (model.stream_state[stream].max_sent < sequence_number)
      bench_fail($sformatf("stream %0d packet %0d not sent in %0d cycles", stream, sequence_number, cycles));
  endtask

  function automatic rtb_request request(int opcode, int stream, int beats, bit fence = 0, bit ordered = 0,
                                         int destination = -1);
    rtb_request value;
    value = new();
    traffic.make(value, opcode, stream, destination, beats);
    value.fence   = fence;
    value.ordered = ordered;
    value.small_flag   = 0;
    return value;
  endfunction

  function automatic rtb_request small_put(int stream, int destination, bit fence = 0);
    rtb_request value;
    value = request(OP_PUT, stream, 1, fence, 0, destination);
    value.small_flag = 1;
    value.beats[0][255:128] = '0;
    return value;
  endfunction

  task automatic watch_stream(int stream);
    watched_sequence.delete();
    watched_replay.delete();
    watched_appear_ns.delete();
    watched_message.delete();
    watched_message_ns.delete();
    watched_stream = stream;
  endtask

  // Time at which the watched stream's port took its first message of a kind
  function automatic real watched_taken_ns(int kind);
    foreach (watched_message[i])
      if (int'(watched_message[i][63:62]) == kind)
        return watched_message_ns[i];
    return -1.0;
  endfunction

  function automatic bit same_edge(real first_ns, real second_ns);
    return first_ns - second_ns < 0.1 && second_ns - first_ns < 0.1;
  endfunction

  // The request's first beat is taken at the core edge at taken_ns. The
  // engine must be idle.
  task automatic accept_at(rtb_request value, real taken_ns);
    engine_start_ns = taken_ns - 1.25 * core_period_ns;
    push(value);
  endtask

  task automatic stream_list(int first, int last);
    traffic.stream_list.delete();
    for (int s = first; s <= last && s < model.streams; s++)
      traffic.stream_list.push_back(s);
    traffic.next_index = 0;
  endtask

  // power-on reset of both domains, then the stream count from ID
  task automatic startup();
    #0.2;
    core_rst_n = 0;
    link_rst_n = 0;
    model.link_reset_assert();
    model.core_reset();
    repeat (3) @(posedge core_clk);
    monitor_enable = 1;
    repeat (6) @(posedge core_clk);
    #(0.3 * core_period_ns);
    link_rst_n = 1;
    model.link_reset_release($realtime);
    repeat (2) @(posedge core_clk);
    #(0.6 * core_period_ns);
    core_rst_n = 1;
    while (!model.credits_loaded && core_cycle < 3000)
      @(posedge core_clk);
    if (!model.credits_loaded)
      bench_fail("no absolute credit message after reset");
    config_read(REG_ID);
    wait_reads();
    for (int s = 0; s < model.streams; s++)
      while (model.stream_state[s].waiting_restart && core_cycle < 3000)
        @(posedge core_clk);
    traffic.streams = model.streams;
    stream_list(0, model.streams - 1);
  endtask

  task automatic core_reset_pulse(int cycles, real offset_ns);
    while (link.restart_in_flight())
      @(posedge core_clk);
    @(posedge core_clk);
    #(offset_ns);
    if (trace_stream >= 0)
      $display("trace %0.3f ns: core reset", $realtime);
    core_rst_n = 0;
    model.core_reset();
    link.core_reset();

    // messages of the old sequence space, offered from the first cycle after
    // the reset, must be dropped while the streams wait for their restart acks
    for (int s = 1; s <= 3; s++) begin
      link.inject.push_back(ack_message(ACK_ACK, s, 40 + s));
      link.inject.push_back(ack_message(ACK_NACK, s, 7));
    end

    // a reset is held for at least 4 cycles of both clocks
    while (cycles < 4 || cycles * core_period_ns < 4 * link_period_ns)
      cycles++;
    repeat (cycles) @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1;
  endtask

  task automatic link_reset_pulse(int cycles, real offset_ns);
    @(posedge link_clk);
    #(offset_ns);
    if (trace_stream >= 0)
      $display("trace %0.3f ns: link reset", $realtime);
    link_rst_n = 0;
    model.link_reset_assert();
    while (cycles < 4 || cycles * link_period_ns < 4 * core_period_ns)
      cycles++;
    repeat (cycles) @(posedge link_clk);
    #(offset_ns);
    link_rst_n = 1;
    model.link_reset_release($realtime);
  endtask

  // Every request seen, executed, acknowledged and its space returned.
  task automatic drain(longint limit_cycles = 40000);
    longint limit;
    string  reason;
    traffic_on    = 0;
    reader_period = 0;
    for (int i = engine_queue.size() - 1; i >= 0; i--)
      if (engine_queue[i].from_traffic)
        engine_queue.delete(i);
    wait_engine_idle();
    limit = core_cycle + limit_cycles;
    reason = "start";
    while (core_cycle < limit) begin
      wait_core(32);
      reason = model.quiet_reason();
      if (reason == "" && !link.idle())
        reason = "ack channel busy";
      if (reason == "")
        break;
    end
    if (reason != "")
      bench_fail($sformatf("run did not settle: %s", reason));
  endtask

  // With every packet acknowledged and its space returned, no replay has
  // anything left to send, so a packet logged now is a first sending and
  // leaves with eg_replay low.
  task automatic check_first_sendings(int mask = -1);
    longint sequence_number[STREAM_SLOTS];
    drain(5000);
    for (int s = 0; s < model.streams; s++) begin
      rtb_stream_state st;
      st = model.stream_state[s];
      sequence_number[s] = -1;
      if (!mask[s] || st.failed || st.silent || st.waiting_restart || !model.stream_enable[s])
        continue;
      sequence_number[s] = st.max_sent + 1;
      push(request(OP_PUT, s, 2));
    end
    drain(5000);
    for (int s = 0; s < model.streams; s++) begin
      rtb_stream_state st;
      st = model.stream_state[s];
      if (sequence_number[s] < 0 || st.failed)
        continue;
      if (!st.packets.exists(sequence_number[s]))
        bench_fail($sformatf("stream %0d packet %0d logged after the replays were over was not sent", s, sequence_number[s]));
      else if (st.packets[sequence_number[s]].first_replay)
        bench_fail($sformatf("stream %0d packet %0d logged after the replays were over is first sent with eg_replay set", s,
                             sequence_number[s]));
    end
  endtask

  // Quiet ports for longer than the design's idle check needs (512 core
  // cycles), so that its assertion sees every branch gate closed.
  task automatic idle_window();
    wait_core(600);
  endtask

  // Final register values against the model, then the verdict.
  task automatic finish_run();
    check_first_sendings();
    config_read(REG_DROPPED_ACKS);
    config_read(REG_FAILED);
    config_read(REG_STREAM_ENABLE);
    config_read(REG_ID);
    drain(5000);
    idle_window();
    if (model.engine_flits != LOG_FLITS || model.engine_records != LOG_RECORDS)
      bench_fail($sformatf("engine holds %0d flits and %0d records after the run", model.engine_flits, model.engine_records));
    for (int s = 0; s < model.streams; s++)
      if (!model.stream_state[s].restart_seen && !model.stream_state[s].failed)
        bench_fail($sformatf("stream %0d sent no restart packet", s));
    if (model.worst_latency >= 0)
      $display("FIGURE replay_latency_cycles %0d", model.worst_latency);
    $display("run %s: %0d core cycles, %0d ingress beats, %0d egress flits (%0d replayed), %0d data packets, %0d combined (%0d elements)",
             test_name, core_cycle, ingress_beats, egress_flits, egress_replay_flits, model.data_packets,
             model.combined_packets, model.combined_elements);
    $display("run %s: %0d rewinds (%0d by timeout), %0d fence and %0d implicit epoch closes, %0d completions, %0d reads",
             test_name, model.rewinds_seen, model.timeout_rewinds, model.epoch_fence_closes, model.epoch_implicit_closes,
             completions, model.reads_seen);
    $display("run %s: %0d replayed start flits of packets that an ack or nack during the replay covers", test_name,
             model.covered_starts);
    $display("run %s: receiver %0d executed, %0d duplicates, %0d corrupted, %0d nacks, %0d acks lost",
             test_name, link.packets_executed, link.duplicates, link.corrupted, link.nacks_sent, link.acks_lost);
    if (failure_count == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic require(bit condition, string what);
    if (!condition)
      bench_fail($sformatf("run %s did not reach its case: %s", test_name, what));
  endtask

  // Ingress and egress rates over a window of core cycles.
  task automatic measure_throughput(longint cycles, output real percent);
    longint beats_start;
    longint flits_start;
    real    start_ns;
    real    ingress_rate;
    real    egress_rate;
    beats_start = ingress_beats;
    flits_start = egress_flits;
    start_ns    = $realtime;
    $display("FIGURE load_start_ns %0.1f", start_ns);
    wait_core(cycles);
    ingress_rate = real'(ingress_beats - beats_start) / real'(cycles);
    egress_rate  = real'(egress_flits - flits_start) / (($realtime - start_ns) / link_period_ns);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    percent = 100.0 * (ingress_rate < egress_rate ? ingress_rate : egress_rate);
    $display("throughput over %0d cycles: ingress %0.4f beats per core cycle, egress %0.4f flits per link cycle",
             cycles, ingress_rate, egress_rate);
  endtask

  // One sustained traffic phase with the acks returned 20 to 40 cycles after
  // the packet. A combined flit counts once for each of its elements, so that
  // the egress rate compares with the beats taken at the ingress.
  task automatic throughput_phase(string name, output real percent);
    longint beats_start;
    longint elements_start;
    longint ready_low_start;
    real    start_ns;
    real    ingress_rate;
    real    egress_rate;
    link.latency_min_ns = 16;
    link.latency_max_ns = 36;
    link.coalesce_ns    = 4;
    traffic_on = 1;
    wait_core(600);
    beats_start     = ingress_beats;
    elements_start  = egress_elements;
    ready_low_start = in_ready_low_cycles;
    start_ns        = $realtime;
    wait_core(4000);
    ingress_rate = real'(ingress_beats - beats_start) / 4000.0;
    egress_rate  = real'(egress_elements - elements_start) / (($realtime - start_ns) / core_period_ns);
    percent = 100.0 * (ingress_rate < egress_rate ? ingress_rate : egress_rate);
    $display("FIGURE throughput_%s_pct %0.3f", name, percent);
    $display("throughput %s over 4000 cycles: ingress %0.4f beats per core cycle, egress %0.4f flits per core cycle, in_ready low %0d cycles",
             name, ingress_rate, egress_rate, in_ready_low_cycles - ready_low_start);
    drain();
  endtask

  // 3- and 6-beat puts alternating over the streams from a quiet block,
  // with the egress held for the first 24 to 31 cycles of each run. The
  // reads then trail the writes by the hold, so the eight runs meet the head
  // writes in every bank. The least rate, first beat to last, is returned.
  task automatic held_egress_pairs(output real percent);
    rtb_request requests[$];
    longint     cycles;
    percent = 100.0;
    for (int hold = 24; hold < 32; hold++) begin
      drain(5000);
      requests.delete();
      for (int i = 0; i < 400; i++)
        requests.push_back(request(OP_PUT, i % model.streams, i % 2 ? 6 : 3));
      eg_hold = 1;
      foreach (requests[i])
        push(requests[i]);
      wait_core(hold);
      eg_hold = 0;
      wait_engine_idle();
      cycles = requests[$].last_cycle - requests[0].first_cycle + 1;
      $display("throughput alt3_6 after egress held %0d cycles: 1800 beats in %0d cycles (%0.4f per cycle)", hold, cycles,
               1800.0 / real'(cycles));
      if (180000.0 / real'(cycles) < percent)
        percent = 180000.0 / real'(cycles);
    end
    drain();
  endtask

  // Every request length, alternating lengths, a mix of opcodes, three
  // kinds of small put and small puts among longer requests, each
  // sustained. The least figure is returned.
  task automatic throughput_phases(inout real least);
    real percent;
    int  pairs[4][2] = '{'{1, 8}, '{2, 7}, '{3, 6}, '{4, 5}};

    // each length on one stream
    stream_list(1, 1);
    for (int length = 1; length <= 8; length++) begin
      traffic.set_full_puts();
      traffic.put_lengths.push_back(length);
      throughput_phase($sformatf("len%0d", length), percent);
      if (percent < least)
        least = percent;
    end

    // two lengths alternating over the streams
    stream_list(0, model.streams - 1);
    foreach (pairs[i]) begin
      traffic.set_full_puts();
      traffic.put_lengths.push_back(pairs[i][0]);
      traffic.put_lengths.push_back(pairs[i][1]);
      throughput_phase($sformatf("alt%0d_%0d", pairs[i][0], pairs[i][1]), percent);
      if (percent < least)
        least = percent;
    end

    // puts, gets, atomics and ordered puts of every length
    traffic.set_full_puts();
    traffic.weight_full    = 0;
    traffic.weight_long    = 4;
    traffic.weight_single  = 1;
    traffic.weight_get     = 1;
    traffic.weight_atomic  = 1;
    traffic.weight_ordered = 1;
    throughput_phase("mixed", percent);
    if (percent < least)
      least = percent;

    // small puts on every stream in turn, one destination for each stream
    traffic.set_full_puts();
    traffic.weight_full  = 0;
    traffic.weight_small = 1;
    throughput_phase("small", percent);
    if (percent < least)
      least = percent;

    // the same with the ordered flag
    traffic.ordered_percent = 100;
    throughput_phase("small_ordered", percent);
    if (percent < least)
      least = percent;

    // the same to scattered destinations, so that few can be combined
    traffic.ordered_percent = 0;
    traffic.destinations    = 800;
    throughput_phase("small_scattered", percent);
    if (percent < least)
      least = percent;

    // small put of s, 8-beat put of s + 1, 8-beat put of s, over the streams
    traffic.set_full_puts();
    traffic.small_turns = 1;
    throughput_phase("small_long", percent);
    if (percent < least)
      least = percent;

    // 40% small puts, the rest puts, gets and atomics of 1 to 8 beats, on
    // random streams to destinations 0 to 3
    traffic.set_full_puts();
    traffic.round_robin      = 0;
    traffic.weight_full      = 0;
    traffic.weight_small     = 2;
    traffic.weight_request   = 3;
    traffic.destination_span = 4;
    throughput_phase("small_mixed", percent);
    if (percent < least)
      least = percent;
    traffic.round_robin = 1;
    traffic.set_full_puts();

    // the pair 3/6 after a short egress hold
    held_egress_pairs(percent);
    $display("FIGURE throughput_alt3_6_held_pct %0.3f", percent);
    if (percent < least)
      least = percent;
  endtask

  // ==========================================================================
  // Full idle and wake-up
  // ==========================================================================

  // Nothing is offered on any port for FULL_IDLE_CYCLES core cycles while
  // both clocks run. A word held at egress by eg_ready low may stay offered.
  // Acks that the receiver holds back for longer than that do not count.
  task automatic idle_ports(string what, bit egress_held = 0);
    longint limit;
    int     quiet;
    wait_engine_idle();
    limit = core_cycle + 3000;
    quiet = 0;
    while (quiet < 40 && core_cycle < limit) begin
      @(posedge core_clk);
      quiet++;
      if (in_valid || ack_valid || cpl_valid || (eg_valid && !egress_held) || link.channel_message.size() > 0
          || link.inject.size() > 0)
        quiet = 0;
      foreach (link.ack_pending[s])
        if (link.ack_pending[s] && link.ack_due_ns[s] < $realtime + 2 * FULL_IDLE_CYCLES * core_period_ns)
          quiet = 0;
    end
    for (int i = 0; i < FULL_IDLE_CYCLES; i++) begin
      @(posedge core_clk);
      if (in_valid || ack_valid || cpl_valid || (eg_valid && !egress_held)) begin
        bench_fail($sformatf("%s: a port is active in full idle (in_valid %0d, ack_valid %0d, cpl_valid %0d, eg_valid %0d)",
                             what, in_valid, ack_valid, cpl_valid, eg_valid));
        return;
      end
    end
  endtask

  task automatic full_idle(string what);
    drain(5000);
    idle_ports(what);
  endtask

  // Watch egress for one single-flit word.
  task automatic watch_word(logic [255:0] data, logic [255:0] mask, int stream, bit replay);
    watch_data    = data;
    watch_mask    = mask;
    watch_tags    = {1'b1, 1'b1, 5'(stream), replay};
    watch_rises   = 0;
    watch_taken   = 0;
    watch_valid_q = eg_valid;
    watch_on      = 1;
  endtask

  // The watched word is taken within the given core cycles, and nothing
  // follows it for 60 link cycles.
  task automatic end_watch(string what, int cycles);
    longint limit;
    limit = core_cycle + cycles;
    while (watch_taken == 0 && core_cycle < limit)
      @(posedge core_clk);
    repeat (60) @(posedge link_clk);
    watch_on = 0;
    if (watch_rises != 1 || watch_taken != 1)
      bench_fail($sformatf("%s: egress word offered %0d times and taken %0d times, expected once", what, watch_rises,
                           watch_taken));
  endtask

  // The engine holds every credit again within 40 core cycles.
  task automatic wait_credits(string what);
    longint start;
    wait_engine_idle();
    start = core_cycle;
    while ((model.engine_flits != LOG_FLITS || model.engine_records != LOG_RECORDS) && core_cycle < start + 40)
      @(posedge core_clk);
    if (model.engine_flits != LOG_FLITS || model.engine_records != LOG_RECORDS)
      bench_fail($sformatf("%s: credits not returned in 40 core cycles, engine holds %0d flits and %0d records", what,
                           model.engine_flits, model.engine_records));
    else
      $display("%s: credits returned after %0d core cycles", what, core_cycle - start);
  endtask

  // Ingress to egress delay of a single-flit put behind 40 others, with
  // every unit of the block busy.
  task automatic busy_delay(int stream, output real delay_ns);
    longint first;
    drain(5000);
    first = model.stream_state[stream].max_sent + 1;
    for (int i = 0; i < 40; i++)
      push(request(OP_PUT, (stream + 1) % model.streams, 1));
    push(request(OP_PUT, stream, 1));
    wait_sent(stream, first);
    wait_core(20);
    delay_ns = last_sop_ns[stream] - last_accept_ns[stream];
  endtask

  // A single-flit put after full idle leaves once, its word on eg_data at the
  // edge at which eg_valid rises, and no later than on a busy block.
  task automatic first_flit_after_idle(int stream, bit ready_low, real busy_ns);
    rtb_request   put;
    logic [255:0] data;
    logic [255:0] mask;
    real          idle_ns;
    string        what;
    what = "first flit after full idle with eg_ready high";
    if (ready_low)
      what = "first flit after full idle with eg_ready low";
    drain(5000);
    eg_hold = ready_low;
    idle_ports(what);

    // payload and sequence
    put  = request(OP_PUT, stream, 1);
    data = put.beats[0];
    data[63:48] = 16'(model.stream_state[stream].max_sent + 1);
    mask = {{192{1'b1}}, 16'hffff, 48'h0};
    watch_word(data, mask, stream, 0);
    push(put);

    // held by eg_ready low, then taken
    if (ready_low) begin
      longint limit;
      limit = core_cycle + 200;
      while (watch_rises == 0 && core_cycle < limit)
        @(posedge core_clk);
      repeat (20) @(posedge link_clk);
      if (watch_rises != 1 || watch_taken != 0 || eg_valid !== 1'b1)
        bench_fail($sformatf("%s: word not held at egress (offered %0d times, taken %0d times)", what, watch_rises,
                             watch_taken));
      eg_hold = 0;
    end
    end_watch(what, 300);

    idle_ns = last_sop_ns[stream] - last_accept_ns[stream];
    $display("%s: %0.2f core cycles from ingress to egress, %0.2f on a busy block", what, idle_ns / core_period_ns,
             busy_ns / core_period_ns);
    if (idle_ns > busy_ns + 0.5 * core_period_ns)
      bench_fail($sformatf("%s: %0.2f core cycles from ingress to egress, %0.2f on a busy block", what,
                           idle_ns / core_period_ns, busy_ns / core_period_ns));
  endtask

  // A nack of the stream's one outstanding single-flit packet after full
  // idle: the replay meets the replay latency and leaves once.
  task automatic nack_after_idle(int stream, longint first, string what);
    int samples;
    samples = model.latency_samples;
    watch_word(model.stream_state[stream].packets[first].flits[0], '1, stream, 1);
    link.inject.push_back(ack_message(ACK_NACK, stream, int'(first)));
    end_watch(what, 200);
    if (model.latency_samples != samples + 1)
      bench_fail($sformatf("%s: no replay latency measured", what));
    else
      $display("%s: replay latency %0d core cycles", what, model.last_latency);
  endtask

  // A first beat after full idle with eg_ready high and low, single flits
  // spaced across the FIFO latency, and nacks after full idle.
  task automatic idle_wake_nack();
    real    busy_ns;
    longint first;
    longint flits;
    longint replayed;
    int     puts;
    int     stream;

    busy_delay(3, busy_ns);
    first_flit_after_idle(3, 0, busy_ns);
    first_flit_after_idle(4, 1, busy_ns);

    // single flits 1 to 12 core cycles apart, each sent once
    drain(5000);
    flits    = egress_flits;
    replayed = egress_replay_flits;
    puts     = 0;
    for (int gap = 1; gap <= 12; gap++)
      for (int k = 0; k < 3; k++) begin
        push(request(OP_PUT, 1 + k, 1));
        wait_engine_idle();
        wait_core(gap);
        puts++;
      end
    drain(5000);
    if (egress_flits - flits != puts || egress_replay_flits != replayed)
      bench_fail($sformatf("%0d single flits sent apart left as %0d flits, %0d of them replayed", puts, egress_flits - flits,
                           egress_replay_flits - replayed));

    // one packet outstanding at full idle
    stream = 5;
    full_idle("before a packet whose ack is held");
    link.hold_ns[stream] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    push(request(OP_PUT, stream, 1, 1));
    wait_sent(stream, first);
    idle_ports("with one packet outstanding");
    nack_after_idle(stream, first, "nack after full idle");
    link.release_hold(stream, $realtime);

    // the link drains a full FIFO while the core idles
    full_idle("before the egress FIFO fills");
    link.hold_ns[stream] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    eg_hold = 1;
    push(request(OP_PUT, stream, 1, 1));
    for (int i = 0; i < 15; i++)
      push(request(OP_PUT, i % 4, 1));
    idle_ports("with the egress FIFO full", 1);
    eg_hold = 0;
    wait_sent(stream, first);
    idle_ports("after the link drained the egress FIFO");
    nack_after_idle(stream, first, "nack after the link drained a full FIFO");
    link.release_hold(stream, $realtime);
    drain(5000);
  endtask

  // A TIMEOUT write and read at full idle, then a packet whose ack is lost:
  // the port idles until the timeout replays it, on the new TIMEOUT.
  task automatic idle_wake_timeout();
    int     stream;
    int     replays;
    longint first;
    longint limit;
    real    accept_ns;
    real    cycles;
    eg_mode  = 0;
    cpl_mode = 0;
    full_idle("before a TIMEOUT write");
    config_write(REG_TIMEOUT, 400);
    full_idle("before a TIMEOUT read");
    config_read(REG_TIMEOUT);
    wait_reads();

    stream = 2;
    full_idle("before a packet whose ack is lost");
    link.hold_ns[stream] = 100000;
    first   = model.stream_state[stream].max_sent + 1;
    replays = model.timeout_rewinds;
    limit   = longint'(model.timeout) * (model.prescale + 1);
    push(request(OP_PUT, stream, 1, 1));
    wait_sent(stream, first);
    accept_ns = last_accept_ns[stream];
    idle_ports("while the timer runs");
    watch_word(model.stream_state[stream].packets[first].flits[0], '1, stream, 1);
    end_watch("timeout after full idle", int'(limit) + 200);
    cycles = (watch_rise_ns - accept_ns) / core_period_ns;
    $display("timeout after full idle: replay at the port %0.1f core cycles after the request, TIMEOUT x (PRESCALE + 1) = %0d",
             cycles, limit);
    if (model.timeout_rewinds != replays + 1)
      bench_fail($sformatf("timeout after full idle: %0d timeout replays, expected 1", model.timeout_rewinds - replays));
    else if (cycles > limit + 60)
      bench_fail($sformatf("timeout after full idle: replay %0.1f core cycles after the request, TIMEOUT x (PRESCALE + 1) = %0d",
                           cycles, limit));
    link.release_hold(stream, $realtime);
    drain(5000);
  endtask

  // A configuration write and read, a dropped restart ack and an ack that
  // frees space, each after full idle.
  task automatic idle_wake_registers();
    int     stream;
    longint last;
    full_idle("before a configuration write");
    config_write(REG_WINDOW, 37);
    wait_credits("configuration write after full idle");
    full_idle("before a configuration read");
    config_read(REG_WINDOW);
    wait_reads();
    wait_credits("configuration read after full idle");

    // counted once
    config_write(REG_DROPPED_ACKS, 0);
    full_idle("before a restart ack of a stream that does not wait");
    link.inject.push_back(ack_message(ACK_RESTART, 2, model.restart_tag));
    full_idle("after a restart ack of a stream that does not wait");
    config_read(REG_DROPPED_ACKS);
    wait_reads();

    // three packets outstanding, then their ack
    stream = 3;
    drain(5000);
    link.hold_ns[stream] = 100000;
    last = model.stream_state[stream].max_sent + 3;
    for (int i = 0; i < 3; i++)
      push(request(OP_PUT, stream, 8));
    wait_sent(stream, last);
    idle_ports("with three packets outstanding");
    require(model.engine_flits == LOG_FLITS - 24 && model.engine_records == LOG_RECORDS - 3,
            "three packets in the log at full idle");
    link.inject.push_back(ack_message(ACK_ACK, stream, int'(last)));
    wait_credits("ack after full idle");
    link.release_hold(stream, $realtime);
    config_write(REG_WINDOW, 8);
    drain(5000);
  endtask

  // Core reset alone from full idle, held for exactly 4 cycles of both
  // clocks. The first accesses read the reset values, every stream sends
  // its restart packet and goes on from sequence 1, and nothing logged
  // before the reset is sent, also when the FIFO held flits at the reset.
  task automatic core_reset_from_idle(bit fifo_held);
    string  what;
    longint limit;
    what = "core reset from full idle";
    if (fifo_held)
      what = "core reset from full idle with flits held in the FIFO";
    config_write(REG_WINDOW, 23);
    config_write(REG_PRESCALE, 200);
    config_write(REG_STREAM_ENABLE, ~(1 << 5));
    for (int s = 0; s < model.streams; s++)
      if (s != 5)
        push(request(OP_PUT, s, 2));
    full_idle(what);
    if (fifo_held) begin
      eg_hold = 1;
      for (int s = 0; s < 5; s++)
        push(request(OP_PUT, s, 1));
      idle_ports(what, 1);
    end

    require(link_period_ns == core_period_ns, "both clocks at one period, so 4 core cycles are 4 link cycles");
    fork
      core_reset_pulse(4, 0.4 * core_period_ns);
      begin
        wait (!core_rst_n);
        config_read(REG_WINDOW);
        config_read(REG_STREAM_ENABLE);
        config_read(REG_PRESCALE);
        config_read(REG_DROPPED_ACKS);
      end
    join
    eg_hold = 0;

    // restart, then one packet of every stream
    limit = core_cycle + 5000;
    while (!model.credits_loaded && core_cycle < limit)
      @(posedge core_clk);
    wait_reads();
    for (int s = 0; s < model.streams; s++)
      while (model.stream_state[s].waiting_restart && core_cycle < limit)
        @(posedge core_clk);
    for (int s = 0; s < model.streams; s++)
      push(request(OP_PUT, s, 1));
    drain(5000);
    for (int s = 0; s < model.streams; s++) begin
      rtb_stream_state st;
      st = model.stream_state[s];
      if (!st.restart_seen || st.max_sent != 1 || !st.packets.exists(1) || st.packets[1].restart)
        bench_fail($sformatf("%s: stream %0d sent restart packet %0d and packets up to %0d, expected its restart packet and packet 1",
                             what, s, st.restart_seen, st.max_sent));
    end
    $display("%s: registers read back, %0d streams restarted and sent packet 1", what, model.streams);
  endtask

  // Link reset alone from full idle, held for exactly 4 cycles of both
  // clocks. The registers keep their values, streams go on without a
  // replay, and flits held in the FIFO at the reset leave only by the replay
  // that the release starts.
  task automatic link_reset_from_idle(bit fifo_held);
    string what;
    what = "link reset from full idle";
    if (fifo_held)
      what = "link reset from full idle with flits held in the FIFO";
    config_write(REG_WINDOW, 23);
    config_write(REG_STREAM_ENABLE, ~(1 << 5));
    full_idle(what);
    if (fifo_held) begin
      eg_hold = 1;
      for (int s = 0; s < 5; s++)
        push(request(OP_PUT, s, 1));
      idle_ports(what, 1);
      for (int s = 0; s < 5; s++)
        replay_first[s] = 1;
    end

    require(link_period_ns == core_period_ns, "both clocks at one period, so 4 link cycles are 4 core cycles");
    fork
      link_reset_pulse(4, 0.3 * link_period_ns);
      begin
        wait (!link_rst_n);
        wait (link_rst_n);
        config_read(REG_WINDOW);
        config_read(REG_STREAM_ENABLE);
        config_read(REG_DROPPED_ACKS);
        push(request(OP_PUT, 5, 1));
      end
    join
    eg_hold = 0;
    wait_reads();
    drain(5000);
    for (int s = 0; s < model.streams; s++)
      if (replay_first[s]) begin
        replay_first[s] = 0;
        bench_fail($sformatf("%s: stream %0d sent nothing after the reset", what, s));
      end
    check_first_sendings(~(1 << 5));
    config_write(REG_STREAM_ENABLE, -1);
    config_write(REG_WINDOW, 8);
    $display("%s: registers read back, streams went on", what);
  endtask

  // A stream fails while the rest of the block idles. Its error completion
  // comes, and a request of the stream offered right after it is refused.
  task automatic fail_at_idle(int stream);
    int     refused;
    longint limit;
    full_idle("before a stream fails at idle");
    link.silent[stream] = 1;
    model.stream_state[stream].silent = 1;
    push(request(OP_PUT, stream, 1));
    limit = core_cycle + 20000;
    while (!model.stream_state[stream].failed && core_cycle < limit)
      @(posedge core_clk);
    require(model.stream_state[stream].failed, "stream failed at idle");
    refused = model.errors_seen[ERROR_DISABLED];
    push(request(OP_PUT, stream, 2));
    config_read(REG_FAILED);
    config_read(REG_STREAM_ENABLE, stream);
    drain(5000);
    if (model.errors_seen[ERROR_DISABLED] != refused + 1)
      bench_fail($sformatf("stream %0d failed at idle: %0d requests refused after the failure, expected 1", stream,
                           model.errors_seen[ERROR_DISABLED] - refused));
    else
      $display("stream %0d failed at idle: error completion, then its next request refused", stream);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained 8-beat puts, an idle window for power, then the throughput
  // phases. The phases come after the idle window so that the power windows
  // keep their place and the power runs, which stop at a window's end, do
  // not simulate them.
  task automatic run_workload();
    real percent;
    real least;
    watchdog_cycles = 140000;
    model.expect_no_timeouts = 1;
    startup();
    stream_list(0, 5);
    traffic.set_full_puts();
    link.latency_min_ns = 100;
    link.latency_max_ns = 184;
    traffic_on = 1;
    wait_core(3000);
    measure_throughput(12000, percent);
    $display("FIGURE throughput_workload_pct %0.3f", percent);
    least = percent;
    drain();
    config_read(REG_DROPPED_ACKS);
    drain(5000);
    wait_core(100);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_core(2000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    throughput_phases(least);
    $display("FIGURE throughput_pct %0.3f", least);
    if (least < 99.9)
      bench_fail($sformatf("throughput %0.3f%% is below 99.9%%", least));
    finish_run();
  endtask

  // Four unfenced streams and a 200-cycle ack latency: epochs close by
  // their span of the log, and the rate holds.
  task automatic run_four_streams();
    real percent;
    int  closes;
    watchdog_cycles = 40000;
    model.expect_no_timeouts = 1;
    startup();
    stream_list(0, 3);
    traffic.set_full_puts();
    link.latency_min_ns = 200;
    link.latency_max_ns = 200;
    link.coalesce_ns    = 4;
    traffic_on = 1;
    wait_core(2500);
    closes = model.epoch_implicit_closes;
    measure_throughput(11000, percent);
    $display("FIGURE throughput_four_streams_pct %0.3f", percent);
    if (percent < 99.9)
      bench_fail($sformatf("four-stream throughput %0.3f%% is below 99.9%%", percent));
    require(model.epoch_implicit_closes - closes >= 40, "epochs closed by their span of the log");
    drain();
    finish_run();
  endtask

  // Combining, fences and implicit epoch closes over several turns of the log.
  task automatic run_combine();
    int windows[6] = '{0, 1, 3, 20, 100, 8};
    int span_closes;
    watchdog_cycles = 90000;
    model.expect_no_timeouts = 1;
    startup();
    link.latency_min_ns = 60;
    link.latency_max_ns = 160;
    reader_period       = 1000;

    // one unfenced put, then the stream idles
    push(request(OP_PUT, 1, 1));

    // mixed small puts past two turns of the log
    stream_list(2, 7);
    traffic.round_robin          = 0;
    traffic.set_full_puts();
    traffic.weight_full          = 2;
    traffic.weight_long          = 2;
    traffic.weight_single        = 2;
    traffic.weight_small         = 12;
    traffic.weight_get           = 1;
    traffic.weight_atomic        = 1;
    traffic.weight_ordered       = 1;
    traffic.weight_small_ignored = 1;
    traffic.fence_percent        = 8;
    traffic.small_burst          = 5;
    traffic.destinations         = 2;
    traffic_on = 1;
    while ((model.first_records < 2600 || model.first_flits < 5200) && core_cycle < 40000)
      wait_core(100);
    require(model.first_records >= 2600 && model.first_flits >= 5200, "two turns of the log");

    // window settings with idle gaps between requests
    gap_percent = 30;
    foreach (windows[i]) begin
      config_write(REG_WINDOW, windows[i]);
      config_read(REG_WINDOW);
      wait_core(1500);
    end
    gap_percent = 0;
    traffic_on  = 0;
    wait_engine_idle();

    // each stream in turn asks for a ninth epoch, and ingress waits for it
    drain(5000);
    for (int s = 0; s < model.streams; s++)
      link.hold_ns[s] = 100000;
    for (int k = 0; k < EPOCH_LIMIT; k++)
      for (int s = 0; s < model.streams; s++)
        push(request(OP_PUT, s, 1 + k % 2, 1));
    wait_engine_idle();
    wait_core(100);
    for (int s = 0; s < model.streams; s++) begin
      longint refused;
      push(request(OP_PUT, s, 2, 1));
      for (int i = 0; i < 12; i++)
        push(request(OP_PUT, s, 1));
      while (current == null || current.stream != s)
        @(posedge core_clk);
      refused = ingress_refused;
      wait_core(60);
      if (ingress_refused - refused < 40)
        bench_fail($sformatf("stream %0d: ingress took requests behind a fence that needs a ninth epoch", s));
      link.release_hold(s, $realtime);
      wait_engine_idle();
    end
    link.release_holds($realtime);

    // a lone small put waits out the window, and a third element closes the slot at once
    drain(5000);
    config_write(REG_WINDOW, 150);
    for (int s = 1; s < model.streams; s++)
      push(small_put(s, 77));
    wait_engine_idle();
    wait_core(400);
    for (int s = 1; s < model.streams; s++)
      if (last_sop_ns[s] < last_accept_ns[s] + 150 * core_period_ns || last_sop_ns[s] > last_accept_ns[s] + 225 * core_period_ns)
        bench_fail($sformatf("stream %0d packet of one small put sent %0.0f cycles after it, WINDOW 150", s,
                             (last_sop_ns[s] - last_accept_ns[s]) / core_period_ns));
    for (int s = 1; s < model.streams; s++)
      for (int i = 0; i < 3; i++)
        push(small_put(s, 78));
    wait_engine_idle();
    wait_core(300);
    for (int s = 1; s < model.streams; s++)
      if (last_sop_ns[s] > last_accept_ns[s] + 75 * core_period_ns)
        bench_fail($sformatf("stream %0d packet of three small puts sent %0.0f cycles after the third, WINDOW 150", s,
                             (last_sop_ns[s] - last_accept_ns[s]) / core_period_ns));
    config_write(REG_WINDOW, 8);

    // one stream alone passes 128 packets in an epoch
    link.hold_ns[6] = 1500;
    for (int i = 0; i < 300; i++)
      push(request(OP_PUT, 6, 1));
    wait_engine_idle();
    link.hold_ns[6] = 0;

    // an epoch closes by its span of the log while every other packet opens
    // an epoch of its own, and an older epoch retires under a newer one
    span_closes = model.epoch_implicit_closes;
    for (int s = 0; s < model.streams; s++)
      span_close_among_fences(s);
    for (int s = 0; s < model.streams; s++)
      retire_under_newer_epoch(s);
    require(model.epoch_implicit_closes > span_closes, "an epoch closed by its span among fenced packets");

    // sustained sequences in which a slot is handed over, WINDOW 8
    combine_rate_cases();

    // two head flits and both closed entries waiting at once
    for (int round = 0; round < 8; round++)
      heads_behind_held_egress(round);

    drain();
    require(model.combined_elements > model.combined_packets + 200, "combined packets");
    require(model.epoch_fence_closes > 100 && model.epoch_implicit_closes > 20, "fence and implicit epoch closes");
    finish_run();
  endtask

  // Sustained rate of a sequence that a closed slot must not slow down. The
  // requests go out back to back from a quiet block, and from the first beat of
  // the first to the last beat of the last at most one cycle in 1,000 may pass
  // without a beat.
  task automatic sustained_rate(string what, rtb_request requests[$]);
    longint beats;
    longint cycles;
    longint low_start;
    real    rate;
    drain(5000);
    beats     = 0;
    low_start = in_ready_low_cycles;
    foreach (requests[i]) begin
      beats += requests[i].beats.size();
      push(requests[i]);
    end
    wait_engine_idle();
    cycles = requests[$].last_cycle - requests[0].first_cycle + 1;
    rate   = real'(beats) / real'(cycles);
    $display("sustained rate, %s: %0d beats in %0d cycles (%0.4f per cycle), in_ready low in %0d cycles", what, beats,
             cycles, rate, in_ready_low_cycles - low_start);
    if (rate < 0.999)
      bench_fail($sformatf("%s: %0.4f beats per cycle, below 0.999 (%0d beats in %0d cycles)", what, rate, beats, cycles));
  endtask

  task automatic combine_rate_cases();
    rtb_request requests[$];
    int         streams;
    streams = model.streams;

    // small puts on every stream in turn, scattered destinations
    requests.delete();
    for (int i = 0; i < 2000; i++)
      requests.push_back(small_put(i % streams, random.range(0, 4095)));
    sustained_rate("small puts on every stream in turn", requests);

    // the same with two destinations per stream, so that slots fill and close
    requests.delete();
    for (int i = 0; i < 2000; i++)
      requests.push_back(small_put(i % streams, 16 * (i % streams) + (i / (3 * streams)) % 2));
    sustained_rate("small puts on every stream in turn, two destinations", requests);

    // one stream, every put closing the slot of the one before
    requests.delete();
    for (int i = 0; i < 1000; i++)
      requests.push_back(small_put(3, random.range(0, 4095)));
    sustained_rate("small puts on one stream", requests);

    // ordered small puts, two in a row on each stream, and a fence on some
    requests.delete();
    for (int i = 0; i < 1000; i++) begin
      rtb_request put;
      put = small_put((i / 2) % streams, random.range(0, 4095), i % 13 == 0);
      put.ordered = i % 5 != 4;
      requests.push_back(put);
    end
    sustained_rate("ordered and fenced small puts", requests);

    // a small put, then a request of its stream that cannot join the slot
    requests.delete();
    for (int i = 0; i < 600; i++) begin
      requests.push_back(small_put(i % streams, random.range(0, 4095)));
      case (i % 3)
        0:       requests.push_back(request(OP_PUT, i % streams, 2));
        1:       requests.push_back(request(OP_GET, i % streams, 1));
        default: requests.push_back(request(OP_ATOMIC, i % streams, 1));
      endcase
    end
    sustained_rate("small put and a request of its stream", requests);

    // requests of 1 to 7 beats, each followed by a small put of one stream,
    // whose slot is handed over while the request's head commits
    requests.delete();
    for (int i = 0; i < 400; i++) begin
      requests.push_back(request(OP_PUT, 1 + i % (streams - 1), random.range(1, 7)));
      requests.push_back(small_put(0, 200 + (i / 3) % 2));
    end
    sustained_rate("requests and small puts of one stream", requests);

    // WINDOW 0, a packet of one element for every small put
    config_write(REG_WINDOW, 0);
    wait_engine_idle();
    requests.delete();
    for (int i = 0; i < 1000; i++)
      requests.push_back(small_put((i / 4) % streams, random.range(0, 4095)));
    sustained_rate("small puts at WINDOW 0", requests);
    config_write(REG_WINDOW, 8);
    wait_engine_idle();
  endtask

  // A put of stream a, a small put of stream a + 1, a small put of stream
  // a + 2, a put of stream a + 1 that hands over its slot, and a get of
  // stream a + 2 that hands over its own. With the commits held, two head
  // flits wait with a closed packet behind each of them.
  task automatic push_lane_pattern(int stream, int first_beats, int second_beats, int destination);
    push(request(OP_PUT, stream, first_beats));
    push(small_put(stream + 1, destination));
    push(small_put(stream + 2, destination));
    push(request(OP_PUT, stream + 1, second_beats));
    push(request(OP_GET, stream + 2, 1));
  endtask

  // Each round holds the acks of stream 4's twelve 8-flit packets and nacks
  // the first while egress is held, so the replay waits behind a full FIFO.
  // 13 to 16 one-flit puts of stream 5 then fill the new-record queue (13
  // entries, the prefetch register and the new engine) until every commit
  // waits, and three lane patterns of streams 1 to 3 follow. Egress is
  // released after 150 cycles, and the commits resume beside body beats
  // while replay and new flits alternate on the banks. The round sets the
  // two put lengths and the number of one-flit puts.
  task automatic heads_behind_held_egress(int round);
    int     lengths[8][2] = '{'{8, 2}, '{1, 8}, '{2, 7}, '{3, 3}, '{5, 1}, '{7, 4}, '{4, 6}, '{6, 5}};
    longint first;
    longint next[4];
    wait_engine_idle();
    link.hold_ns[4] = 100000;
    first = model.stream_state[4].max_sent + 1;
    for (int i = 0; i < 12; i++)
      push(request(OP_PUT, 4, 8));
    wait_engine_idle();
    wait_sent(4, first + 11);
    for (int s = 1; s <= 3; s++)
      next[s] = model.stream_state[s].max_sent + 1;

    eg_hold = 1;
    wait_core(4);
    link.inject.push_back(ack_message(ACK_NACK, 4, int'(first)));
    for (int i = 0; i < 13 + round % 4; i++)
      push(request(OP_PUT, 5, 1));
    for (int k = 0; k < 3; k++)
      push_lane_pattern(1, lengths[round][0], lengths[round][1], 30 + k);
    wait_core(150);
    eg_hold = 0;
    wait_engine_idle();
    wait_sent(1, next[1] + 2);
    wait_sent(2, next[2] + 5);
    wait_sent(3, next[3] + 5);
    link.release_hold(4, $realtime);
  endtask

  // ==========================================================================
  // Epoch close by span and retirement under a newer epoch
  // ==========================================================================

  // The stream's epoch of one unfenced packet falls 296 records behind the
  // write position while every packet of the other streams opens an epoch
  // of its own, so the stream's next packet, logged right behind them, must
  // start a new epoch. Two fenced small puts at WINDOW 0 pass through both
  // closed packet entries first, so that the commit offers no packet of an
  // open epoch in the cycles between the fenced packets either.
  task automatic span_close_among_fences(int stream);
    int     other;
    longint first;
    real    latency_min;
    real    latency_max;
    drain(5000);
    other = (stream + 1) % model.streams;
    config_write(REG_WINDOW, 0);
    for (int i = 0; i < 2; i++) begin
      push(small_put(other, 90 + i, 1));
      wait_engine_idle();
      wait_core(10);
    end
    config_write(REG_WINDOW, 8);
    wait_engine_idle();
    wait_core(20);

    latency_min = link.latency_min_ns;
    latency_max = link.latency_max_ns;
    link.latency_min_ns = 16;
    link.latency_max_ns = 36;
    link.hold_ns[stream] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    push(request(OP_PUT, stream, 1));
    for (int i = 0; i < EPOCH_RECORD_SPAN + 40; i++)
      push(request(OP_PUT, (stream + 1 + i % (model.streams - 1)) % model.streams, 1, 1));
    push(request(OP_PUT, stream, 1));
    wait_engine_idle();
    wait_sent(stream, first + 1, 1000);
    if (model.stream_state[stream].packets.exists(first + 1)
        && model.stream_state[stream].packets[first + 1].epoch == model.stream_state[stream].packets[first].epoch)
      bench_fail($sformatf("stream %0d packet %0d joins the epoch of packet %0d, which %0d records of other streams follow",
                           stream, first + 1, first, EPOCH_RECORD_SPAN + 40));
    link.release_hold(stream, $realtime);
    link.latency_min_ns = latency_min;
    link.latency_max_ns = latency_max;
  endtask

  // The stream's older epoch is acknowledged while its newer epoch waits for
  // its ack. The older one retires, and its space returns within 40 core
  // cycles of the ack.
  task automatic retire_under_newer_epoch(int stream);
    longint first;
    longint limit;
    longint start;
    drain(5000);
    link.hold_ns[stream] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    push(request(OP_PUT, stream, 2, 1));
    push(request(OP_PUT, stream, 3, 1));
    wait_engine_idle();
    wait_sent(stream, first + 1);
    wait_core(20);
    link.inject.push_back(ack_message(ACK_ACK, stream, int'(first)));
    limit = core_cycle + 100;
    while (model.stream_state[stream].acked < first && core_cycle < limit)
      @(posedge core_clk);
    start = core_cycle;
    while ((model.engine_flits != LOG_FLITS - 3 || model.engine_records != LOG_RECORDS - 1) && core_cycle < start + 40)
      @(posedge core_clk);
    if (model.engine_flits != LOG_FLITS - 3 || model.engine_records != LOG_RECORDS - 1)
      bench_fail($sformatf("stream %0d epoch of packet %0d acknowledged while the next epoch waits: space not returned in 40 core cycles, engine holds %0d flits and %0d records",
                           stream, first, model.engine_flits, model.engine_records));
    link.release_hold(stream, $realtime);
  endtask

  // Core reset alone, in mid-traffic and mid-transfer.
  task automatic run_core_reset();
    watchdog_cycles = 60000;
    model.expect_no_timeouts = 1;
    startup();
    link.latency_min_ns = 80;
    link.latency_max_ns = 160;
    stream_list(0, 7);
    traffic.round_robin   = 0;
    traffic.set_full_puts();
    traffic.weight_long   = 3;
    traffic.weight_small  = 3;
    traffic.weight_single = 1;
    traffic.small_burst   = 3;
    traffic.destinations  = 2;
    traffic_on = 1;
    wait_core(1500);

    // mid-request, with acks in flight and the completion port held
    while (!(current != null && beat >= 1 && beat < current.beats.size() - 1 && in_valid))
      @(posedge core_clk);
    cpl_hold = 1;
    core_reset_pulse(12, 0.4 * core_period_ns);
    wait_core(300);
    cpl_hold = 0;
    while (!model.credits_loaded && core_cycle < watchdog_cycles)
      @(posedge core_clk);
    wait_core(1500);

    // a restart ack that comes after the timeout resends the restart packet
    traffic_on = 0;
    wait_engine_idle();
    model.expect_no_timeouts = 0;
    link.restart_ack_delay_ns[3] = 64 * 64 * core_period_ns + 150;
    core_reset_pulse(5, 0.7 * core_period_ns);
    while (!model.credits_loaded)
      @(posedge core_clk);
    traffic_on = 1;
    while (model.stream_state[3].waiting_restart && core_cycle < watchdog_cycles - 5000)
      wait_core(50);
    link.restart_ack_delay_ns[3] = 0;
    require(model.timeout_rewinds >= 1, "restart packet resent after a timeout");
    wait_core(1000);

    // a restart packet from before a core reset reaches the receiver after
    // it and the new one is lost: the block drops the restart ack with the
    // old tag, sends nothing of the stream and resends its restart packet on
    // the timeout
    traffic_on = 0;
    wait_engine_idle();
    link.hold_restart[5] = 1;
    core_reset_pulse(6, 0.3 * core_period_ns);
    while (!link.held_valid[5] && core_cycle < watchdog_cycles - 8000)
      @(posedge core_clk);
    require(link.held_valid[5], "restart packet held on the link");
    link.drop_restart[5] = 1;
    core_reset_pulse(6, 0.6 * core_period_ns);
    while (link.drop_restart[5] && core_cycle < watchdog_cycles - 8000)
      @(posedge core_clk);
    require(!link.drop_restart[5], "new restart packet lost on the link");
    begin
      int  drops;
      int  replays;
      drops   = model.drop_ns.size();
      replays = model.timeout_rewinds;
      link.deliver_held(5, $realtime);
      traffic_on = 1;
      wait_core(400);
      require(model.drop_ns.size() == drops + 1, "restart ack with the old tag dropped");
      config_read(REG_DROPPED_ACKS);
      while (model.stream_state[5].waiting_restart && core_cycle < watchdog_cycles - 3000)
        wait_core(50);
      require(!model.stream_state[5].waiting_restart && model.timeout_rewinds > replays,
              "restart packet resent on the timeout and answered");
    end
    wait_core(1000);

    // reset while a completion word waits
    cpl_hold = 1;
    wait_core(2);
    for (int i = 0; i < 2000 && !cpl_valid; i++)
      wait_core(1);
    wait_core(3);
    require(cpl_valid, "completion word waiting at the reset");
    core_reset_pulse(3, 0.2 * core_period_ns);
    cpl_hold = 0;
    wait_core(1500);
    drain();

    // restart packets resent by the rewinds of a link reset's release
    restart_rewind_cases();
    core_reset_from_idle(0);
    core_reset_from_idle(1);
    restart_ack_commit_cases();

    // core reset while head flits and closed packets wait
    for (int offset = 0; offset < 3; offset++)
      reset_beside_waiting_heads(offset);
    finish_run();
  endtask

  // Egress is held until the new-record queue holds back every commit, and
  // four lane patterns of streams 1 to 3 arrive, so both head registers and
  // both closed entries are in use. The core reset comes offset cycles
  // later, with requests still offered. After it the restart packets take
  // flits 0 to 7 on both lanes, and the requests offered through the reset
  // are logged behind them.
  task automatic reset_beside_waiting_heads(int offset);
    drain(5000);
    eg_hold = 1;
    wait_core(4);
    for (int i = 0; i < 14 + offset; i++)
      push(request(OP_PUT, 5, 1));
    for (int k = 0; k < 4; k++)
      push_lane_pattern(1, 3 + k, 8 - k, 50 + k);
    wait_core(120 + offset);
    core_reset_pulse(6, 0.3 * core_period_ns);
    eg_hold = 0;
    while (!model.credits_loaded && core_cycle < watchdog_cycles - 3000)
      @(posedge core_clk);
    require(model.credits_loaded, "absolute credits after the reset beside waiting head flits");
    wait_engine_idle();
    for (int s = 0; s < model.streams; s++)
      while (model.stream_state[s].waiting_restart && core_cycle < watchdog_cycles - 3000)
        @(posedge core_clk);
    drain();
  endtask

  // Link reset alone, in mid-traffic and mid-transfer, which never counts as
  // a timeout.
  task automatic run_link_reset();
    longint last[STREAM_SLOTS];
    int     reset_delay[2] = '{40, 120};
    watchdog_cycles = 60000;
    model.expect_no_timeouts = 1;
    startup();
    config_write(REG_RETRY_LIMIT, 1);
    config_write(REG_PRESCALE, 255);
    config_write(REG_TIMEOUT, 60000);
    link.latency_min_ns = 60;
    link.latency_max_ns = 140;
    stream_list(0, 7);
    traffic.round_robin  = 0;
    traffic.set_full_puts();
    traffic.weight_long  = 3;
    traffic.weight_small = 2;
    traffic.weight_single = 1;
    traffic.small_burst  = 3;
    traffic_on = 1;
    wait_core(1200);
    for (int i = 0; i < 4; i++) begin
      // a held flit at the reset, ready again in the first cycle after it
      eg_hold = 1;
      wait_core(12);
      for (int j = 0; j < 400 && !eg_valid; j++)
        wait_core(1);
      require(eg_valid, "flit held at the link reset");
      link_reset_pulse(6 + 4 * i, 0.3 * link_period_ns);
      eg_hold = 0;
      wait_core(900);
    end

    // link reset while every stream replays
    wait_core(200);
    for (int s = 0; s < 8; s++)
      if (model.stream_state[s].acked + 1 <= model.stream_state[s].max_sent)
        link.inject.push_back(ack_message(ACK_NACK, s, int'(model.stream_state[s].acked + 1)));
    wait_core(20);
    link_reset_pulse(4, 0.5 * link_period_ns);
    wait_core(1500);

    // link reset while every stream replays packets that are all
    // acknowledged: no stream has anything left to resend at the release,
    // and packets logged afterwards leave in order
    traffic_on = 0;
    foreach (reset_delay[k]) begin
      drain();
      for (int s = 0; s < model.streams; s++) begin
        link.hold_ns[s] = 100000;
        last[s] = model.stream_state[s].max_sent + 12;
      end
      for (int i = 0; i < 12; i++)
        for (int s = 0; s < model.streams; s++)
          push(request(OP_PUT, s, 8));
      wait_engine_idle();
      for (int s = 0; s < model.streams; s++)
        wait_sent(s, last[s]);
      wait_core(40);
      for (int s = 0; s < model.streams; s++)
        link.inject.push_back(ack_message(ACK_NACK, s, int'(last[s])));
      for (int s = 0; s < model.streams; s++)
        link.inject.push_back(ack_message(ACK_ACK, s, int'(last[s])));
      wait_core(reset_delay[k]);
      link_reset_pulse(4, 0.5 * link_period_ns);
      for (int i = 0; i < 3; i++)
        for (int s = 0; s < model.streams; s++)
          push(request(OP_PUT, s, 1 + i));
      wait_engine_idle();
      link.release_holds($realtime);
    end
    drain();
    require(model.rewinds_seen >= 8, "replays after link resets");

    // replays acknowledged around a link reset
    link_reset_end_cases();
    link_reset_from_idle(0);
    link_reset_from_idle(1);
    finish_run();
  endtask

  // Nacks: in the middle of the stream's own packet, over closed epochs,
  // back to back, and on corrupted packets.
  task automatic run_nack();
    longint base;
    real    delay_ns;
    int     stream;
    watchdog_cycles = 120000;
    model.expect_no_timeouts = 1;
    model.latency_valid      = link_period_ns == core_period_ns;
    startup();
    link.latency_min_ns = 20;
    link.latency_max_ns = 40;
    link.coalesce_ns    = 4;

    // ingress to egress delay of one packet alone
    push(request(OP_PUT, 2, 8));
    wait_engine_idle();
    wait_core(100);
    delay_ns = last_sop_ns[2] - last_accept_ns[2];
    $display("ingress to egress delay of an 8-beat put: %0.2f ns", delay_ns);

    // a nack that lands while the stream's own packet is half sent; it names
    // the packet before, which the receiver already holds
    for (int offset = -2; offset <= 16; offset++) begin
      real first_ns;
      drain(3000);
      base = model.stream_state[2].max_sent + 1;
      push(request(OP_PUT, 2, 1));
      while (model.stream_state[2].max_sent < base)
        @(posedge core_clk);
      push(request(OP_PUT, 2, 8));
      while (current == null || current.beats.size() != 8)
        @(posedge core_clk);
      while (current != null && beat == 0)
        @(posedge core_clk);
      first_ns = last_accept_ns[2];
      while ($realtime < first_ns + delay_ns - (offset + 1) * core_period_ns)
        @(posedge core_clk);
      link.inject.push_back(ack_message(ACK_NACK, 2, int'(base)));
      wait_core(60);
    end
    require(model.stream_state[2].rewind_fragments >= 1, "a nack in the middle of the stream's own packet");

    // a nack covering several closed epochs, and a stale one after an ack
    drain(3000);
    stream = 4;
    link.hold_ns[stream] = 1500;
    base = model.stream_state[stream].max_sent + 1;
    for (int i = 0; i < 18; i++)
      push(request(OP_PUT, stream, 1 + i % 3, i % 3 == 0));
    wait_engine_idle();
    wait_core(80);
    link.inject.push_back(ack_message(ACK_ACK, stream, int'(base + 7)));
    link.inject.push_back(ack_message(ACK_NACK, stream, int'(base + 4)));
    wait_core(120);
    link.inject.push_back(ack_message(ACK_NACK, stream, int'(base + 13)));
    wait_core(120);
    link.hold_ns[stream] = 0;

    // every stream rewound to each of its epoch entries in turn, from inside
    // epochs of one to three packets
    drain(3000);
    for (int round = 0; round < 5; round++) begin
      longint first[STREAM_SLOTS];
      int     starts[STREAM_SLOTS][$];
      for (int s = 0; s < model.streams; s++) begin
        link.hold_ns[s] = 100000;
        first[s] = model.stream_state[s].max_sent + 1;
        starts[s].delete();
      end
      for (int k = 0; k < 14; k++)
        for (int s = 0; s < model.streams; s++) begin
          bit fence;
          fence = k == 0 || (k < 12 && starts[s].size() < EPOCH_LIMIT - 1 && random.chance(45));
          if (fence)
            starts[s].push_back(k);
          push(request(OP_PUT, s, 1 + (k + s + round) % 4, fence));
        end
      wait_engine_idle();
      wait_core(200);
      for (int k = 0; k < 6; k++) begin
        for (int s = 0; s < model.streams; s++)
          if (k < starts[s].size())
            link.inject.push_back(ack_message(ACK_NACK, s, int'(first[s] + starts[s][(k + round + s) % starts[s].size()] + 1)));
        wait_core(200);
      end
      link.release_holds($realtime);
      drain(5000);
    end

    // every stream replays alone, twice in a row, so its walk reads on its own
    for (int s = 0; s < model.streams; s++) begin
      longint base_sequence;
      link.hold_ns[s] = 100000;
      base_sequence = model.stream_state[s].max_sent + 1;
      for (int k = 0; k < 6; k++)
        push(request(OP_PUT, s, 1 + k % 3));
      wait_engine_idle();
      wait_core(60);
      for (int k = 0; k < 2; k++) begin
        link.inject.push_back(ack_message(ACK_NACK, s, int'(base_sequence + k)));
        wait_core(150);
      end
      link.release_hold(s, $realtime);
    end
    drain(5000);

    // short fenced epochs at full rate, nacked often, so that replays end
    // while new packets of the same streams are logged
    link.latency_min_ns = 20;
    link.latency_max_ns = 40;
    for (int i = 0; i < 1600; i++)
      push(request(OP_PUT, i % 2 == 0 ? 3 : 9, 1, i % 8 < 2));
    for (int i = 0; i < 30 && engine_queue.size() > 0; i++) begin
      wait_core(50);
      for (int s = 3; s <= 9; s += 6)
        if (model.stream_state[s].acked + 1 <= model.stream_state[s].max_sent)
          link.inject.push_back(ack_message(ACK_NACK, s, int'(model.stream_state[s].acked + 1)));
    end
    drain(5000);

    // replays of many streams at once while the same streams log new packets
    stream_list(0, model.streams - 1);
    traffic.round_robin = 0;
    traffic.set_full_puts();
    traffic.weight_long   = 3;
    traffic.weight_single = 3;
    traffic_on = 1;
    for (int i = 0; i < 16; i++) begin
      wait_core(250);
      for (int s = i % 4; s < model.streams; s += 4)
        if (model.stream_state[s].acked + 1 <= model.stream_state[s].max_sent)
          link.inject.push_back(ack_message(ACK_NACK, s, int'(model.stream_state[s].acked + 1)));
    end
    traffic_on = 0;
    drain(20000);

    // back-to-back nacks of one stream and of two streams
    drain(3000);
    stream_list(5, 6);
    traffic.set_full_puts();
    traffic.weight_long = 1;
    traffic_on = 1;
    for (int i = 0; i < 12; i++) begin
      wait_core(300 + 17 * i);
      if (model.stream_state[5].acked + 1 <= model.stream_state[5].max_sent) begin
        link.inject.push_back(ack_message(ACK_NACK, 5, int'(model.stream_state[5].acked + 1)));
        if (i % 3 == 0)
          link.inject.push_back(ack_message(ACK_NACK, 5, int'(model.stream_state[5].acked + 1)));
        else if (i % 3 == 1 && model.stream_state[6].acked + 1 <= model.stream_state[6].max_sent)
          link.inject.push_back(ack_message(ACK_NACK, 6, int'(model.stream_state[6].acked + 1)));
      end
      if (i % 4 == 3) begin
        wait_core(9);
        void'(link.force_nack(5, 1));
      end
    end

    // corrupted packets on several streams
    stream_list(1, 7);
    traffic.weight_small  = 2;
    traffic.small_burst   = 3;
    link.corrupt_per_mille = 25;
    wait_core(5000);
    link.corrupt_per_mille = 0;
    drain();

    // a packet logged while a replay sends its last packet follows that
    // packet whole, whichever side of the replay's end it falls on
    for (int s = 0; s < model.streams; s++)
      for (int offset = 12; offset < 22; offset++) begin
        longint first;
        link.hold_ns[s] = 100000;
        first = model.stream_state[s].max_sent + 1;
        for (int i = 0; i < 3; i++)
          push(request(OP_PUT, s, 8));
        wait_engine_idle();
        wait_sent(s, first + 2);
        wait_core(30);
        link.inject.push_back(ack_message(ACK_NACK, s, int'(first)));
        wait_core(offset);
        push(request(OP_PUT, s, 1));
        wait_core(120);
        link.release_hold(s, $realtime);
        drain(3000);
      end

    // a replay walking on its own behind a later rewind of another stream
    // still ends once it has sent its packets
    for (int y = 0; y < model.streams; y++) begin
      int     x;
      int     z;
      longint x_first;
      longint y_first;
      x = (y + 1) % model.streams;
      z = (y + 2) % model.streams;
      link.hold_ns[x] = 100000;
      link.hold_ns[y] = 100000;
      x_first = model.stream_state[x].max_sent + 1;
      y_first = model.stream_state[y].max_sent + 1;
      push(request(OP_PUT, x, 1, 1));
      for (int i = 0; i < 12; i++)
        push(request(OP_PUT, z, 1));
      for (int i = 0; i < 12; i++)
        push(request(OP_PUT, y, 8, i == 0));
      push(request(OP_PUT, x, 1, 1));
      wait_engine_idle();
      wait_sent(x, x_first + 1);
      wait_sent(y, y_first + 11);
      wait_core(30);
      link.inject.push_back(ack_message(ACK_NACK, x, int'(x_first)));
      link.inject.push_back(ack_message(ACK_NACK, y, int'(y_first)));
      link.inject.push_back(ack_message(ACK_NACK, x, int'(x_first + 1)));
      wait_core(300);
      link.release_holds($realtime);
      check_first_sendings(1 << y);
    end
    require(model.latency_samples >= 20, "replay latency measured");

    // rewinds that find nothing, or miss a packet as it commits
    rewind_miss_cases();
    idle_wake_nack();
    second_nack_latency();
    repeat_beside_message_cases();
    full_fifo_cases();
    kept_load_ack_cases();
    finish_run();
  endtask

  // Once every packet of a stream is acknowledged and its space returned, a
  // packet that it logs is a first sending, whatever other replays still do.
  // Only the packets logged after the stream's may then hold space.
  task automatic log_after_return(int stream, longint later_flits, longint later_records, output longint first);
    longint limit;
    first = -1;
    limit = core_cycle + 300;
    while ((model.engine_flits < LOG_FLITS - later_flits || model.engine_records < LOG_RECORDS - later_records)
           && core_cycle < limit)
      @(posedge core_clk);
    if (model.engine_flits < LOG_FLITS - later_flits || model.engine_records < LOG_RECORDS - later_records) begin
      bench_fail($sformatf("stream %0d space not returned 300 cycles after its last acknowledgement: engine holds %0d flits and %0d records",
                           stream, model.engine_flits, model.engine_records));
      return;
    end
    first = model.stream_state[stream].max_sent + 1;
    push(request(OP_PUT, stream, 1));
    wait_engine_idle();
  endtask

  task automatic expect_first_sending(int stream, longint first);
    if (first < 0)
      return;
    wait_sent(stream, first, 1500);
    if (model.stream_state[stream].packets.exists(first) && model.stream_state[stream].packets[first].first_replay)
      bench_fail($sformatf("stream %0d packet %0d logged after its stream was acknowledged and its space returned is first sent with eg_replay set",
                           stream, first));
  endtask

  // Each stream in turn ends a one-packet replay beside a replay of the next
  // stream that egress back-pressure holds in the kept queue. Every stream
  // goes twice, because the queue entries then held differ by one.
  task automatic replay_end_beside_held_replay();
    for (int i = 0; i < 2 * model.streams; i++) begin
      int     early;
      int     late;
      longint early_first;
      longint late_first;
      longint first;
      early = i / 2;
      late  = (early + 1) % model.streams;
      drain(5000);
      link.hold_ns[early] = 100000;
      link.hold_ns[late]  = 100000;
      early_first = model.stream_state[early].max_sent + 1;
      late_first  = model.stream_state[late].max_sent + 1;
      push(request(OP_PUT, early, 1, 1));
      push(request(OP_PUT, late, 1, 1));
      for (int k = 0; k < 5; k++)
        push(request(OP_PUT, late, 8));
      wait_engine_idle();
      wait_sent(early, early_first);
      wait_sent(late, late_first + 5);
      wait_core(40);

      // the late replay fills the egress FIFO and leaves three records kept,
      // so the early walk still reads on to the write position
      eg_hold = 1;
      wait_core(4);
      link.inject.push_back(ack_message(ACK_NACK, early, int'(early_first)));
      link.inject.push_back(ack_message(ACK_NACK, late, int'(late_first)));
      wait_core(60);
      link.inject.push_back(ack_message(ACK_ACK, early, int'(early_first)));
      log_after_return(early, 41, 6, first);
      wait_core(30);
      eg_hold = 0;
      expect_first_sending(early, first);
      link.release_holds($realtime);
    end
    drain(5000);
  endtask

  // Two rewinds start just ahead of the early walk and walk alone until it
  // catches them up. The early walk keeps the walker's shared turn and reaches
  // the write position in the 850 cycles before its acknowledgement.
  task automatic replay_end_before_rewinds();
    int     early;
    int     filler;
    int     ahead[2] = '{5, 6};
    longint early_first;
    longint filler_last;
    longint first;
    early  = 4;
    filler = 7;
    drain(5000);
    link.hold_ns[early] = 100000;
    foreach (ahead[i])
      link.hold_ns[ahead[i]] = 100000;
    early_first = model.stream_state[early].max_sent + 1;
    filler_last = model.stream_state[filler].max_sent + 350;
    push(request(OP_PUT, early, 8, 1));
    push(request(OP_PUT, early, 8));
    foreach (ahead[i]) begin
      for (int k = 0; k < 8; k++)
        push(request(OP_PUT, filler, 1));
      push(request(OP_PUT, ahead[i], 1, 1));
    end
    for (int i = 0; i < 334; i++)
      push(request(OP_PUT, filler, 1));
    wait_engine_idle();
    wait_sent(filler, filler_last);
    wait_core(40);
    link.inject.push_back(ack_message(ACK_NACK, early, int'(early_first)));
    foreach (ahead[i])
      link.inject.push_back(ack_message(ACK_NACK, ahead[i], int'(model.stream_state[ahead[i]].max_sent)));
    wait_core(850);
    link.inject.push_back(ack_message(ACK_ACK, early, int'(early_first + 1)));
    log_after_return(early, 352, 352, first);
    expect_first_sending(early, first);
    link.release_holds($realtime);
    drain(5000);
  endtask

  // A long replay with new records of its stream while other streams send,
  // then the stream past a full turn of the record log and idle after replays.
  task automatic run_long_replay();
    longint other_flits;
    longint refused;
    longint start;
    int     replay_packets;
    int     replays;
    int     others_records[3] = '{500, 700, 1100};
    watchdog_cycles = 170000;
    model.expect_no_timeouts = 1;
    startup();
    link.latency_min_ns = 60;
    link.latency_max_ns = 120;
    stream_list(1, 3);
    traffic.set_full_puts();
    traffic.round_robin = 1;
    link.hold_ns[1] = 1500;
    traffic_on = 1;
    wait_core(2000);

    // nack the oldest unacknowledged packet of stream 1
    replay_packets = model.stream_state[1].replay_new_packets;
    link.inject.push_back(ack_message(ACK_NACK, 1, int'(model.stream_state[1].acked + 1)));
    wait_core(20);
    other_flits = egress_flits - egress_stream_flits[1];
    refused     = ingress_refused;
    start       = core_cycle;
    wait_core(600);
    other_flits = egress_flits - egress_stream_flits[1] - other_flits;
    $display("during the replay: %0d flits of other streams and %0d refused beats in %0d cycles", other_flits,
             ingress_refused - refused, core_cycle - start);
    if (other_flits < 240)
      bench_fail($sformatf("other streams sent %0d flits in 600 cycles of a replay", other_flits));
    // Replay and new flits alternate, so new traffic keeps half the link and
    // ingress must keep at least that rate.
    if (ingress_refused - refused > 300)
      bench_fail($sformatf("ingress refused %0d beats in 600 cycles of a replay", ingress_refused - refused));
    wait_core(1500);
    link.hold_ns[1] = 0;
    require(model.stream_state[1].replay_new_packets > replay_packets, "new records sent by a replay");

    // acks retire the replayed epochs early in a replay while the other
    // streams fill the space that frees
    link.hold_ns[1] = 100000;
    wait_core(1500);
    link.inject.push_back(ack_message(ACK_NACK, 1, int'(model.stream_state[1].acked + 1)));
    wait_core(40);
    link.release_hold(1, $realtime);
    wait_core(1500);

    // a long replay alternates with new traffic of another stream, and the
    // rewinds of further streams start while egress is full
    traffic_on = 0;
    wait_engine_idle();
    drain();
    begin
      int     rewound[6] = '{0, 5, 3, 4, 6, 7};
      int     samples;
      longint first[STREAM_SLOTS];
      for (int s = 0; s < model.streams; s++) begin
        first[s] = model.stream_state[s].max_sent + 1;
        if (s != 2)
          link.hold_ns[s] = 100000;
      end
      for (int i = 0; i < 60; i++)
        push(request(OP_PUT, 1, 8));
      foreach (rewound[i])
        for (int k = 0; k < 2; k++)
          push(request(OP_PUT, rewound[i], 8));
      wait_engine_idle();
      wait_sent(1, first[1] + 59);
      foreach (rewound[i])
        wait_sent(rewound[i], first[rewound[i]] + 1);
      stream_list(2, 2);
      traffic.set_full_puts();
      traffic_on = 1;
      wait_core(20);
      link.inject.push_back(ack_message(ACK_NACK, 1, int'(first[1])));
      wait_core(60);
      order_check = 1;

      // with the link ready, the first flit of a rewound stream meets the
      // replay latency while replay and new flits wait
      model.latency_valid = link_period_ns == core_period_ns;
      samples = model.latency_samples;
      for (int i = 0; i < 2; i++) begin
        order_first_stream = rewound[i];
        link.inject.push_back(ack_message(ACK_NACK, rewound[i], int'(first[rewound[i]])));
        wait_core(60);
      end
      model.latency_valid = 0;

      // and also when it waits for egress space
      for (int i = 2; i < 6; i++) begin
        eg_hold = 1;
        wait_core(30);
        order_first_stream = rewound[i];
        link.inject.push_back(ack_message(ACK_NACK, rewound[i], int'(first[rewound[i]])));
        wait_core(20);
        eg_hold = 0;
        wait_core(50);
      end
      order_check = 0;
      $display("arbitration order checked over %0d flits and %0d first flits", order_flits, order_firsts);
      require(order_firsts == 6 && order_flits > 250, "replay and new flits alternating around first flits");
      require(model.latency_samples == samples + 2, "replay latency measured under load");
      traffic_on = 0;
      link.release_holds($realtime);
      drain();
    end

    // two replays whose epochs retire under them while the log is full, one
    // from the oldest record and one on its own further on: freeing waits
    // for both walks, so the replays and the packets logged during them leave
    // whole and unchanged
    begin
      int     fenced;
      longint first;
      longint later;
      fenced = 403;
      first  = model.stream_state[1].max_sent + 1;
      later  = model.stream_state[3].max_sent + 1 + fenced / 8;
      link.hold_ns[1] = 100000;
      link.hold_ns[3] = 100000;
      push(request(OP_PUT, 1, 1, 1));
      for (int i = 0; i < 1600; i++) begin
        if (i % 8 == 7)
          push(request(OP_PUT, 1, 1));
        else if (i % 8 == 3)
          push(request(OP_PUT, 3, 1, i == fenced));
        else
          push(request(OP_PUT, i % 2 == 0 ? 2 : 4, 1));
      end

      // the log fills behind stream 1's first record
      while (model.engine_records > 4 && engine_queue.size() > 0)
        @(posedge core_clk);
      wait_core(100);
      link.inject.push_back(ack_message(ACK_NACK, 1, int'(first)));
      link.inject.push_back(ack_message(ACK_NACK, 3, int'(later)));
      link.inject.push_back(ack_message(ACK_ACK, 1, int'(model.stream_state[1].max_sent)));
      link.inject.push_back(ack_message(ACK_ACK, 3, int'(model.stream_state[3].max_sent)));
      wait_engine_idle();
      link.release_holds($realtime);
      drain();
    end

    // past a full turn of the record log after the replay
    traffic_on = 0;
    wait_engine_idle();
    for (int i = 0; i < 1200; i++)
      push(request(OP_PUT, 1, 1));
    wait_core(400);
    void'(link.force_nack(1, 1));
    wait_engine_idle();
    for (int i = 0; i < 700; i++)
      push(request(OP_PUT, 1, 1 + i % 2));
    wait_engine_idle();
    drain();

    // after a replay the stream idles while the others move the record log
    // on by part of a turn and by more than a turn
    foreach (others_records[round]) begin
      link.hold_ns[1] = 100000;
      for (int i = 0; i < 10; i++)
        push(request(OP_PUT, 1, 2));
      wait_engine_idle();
      wait_core(60);
      replays = model.rewinds_seen;
      link.inject.push_back(ack_message(ACK_NACK, 1, int'(model.stream_state[1].max_sent - 8)));
      wait_core(100);
      require(model.rewinds_seen > replays, "replay before the idle stream");
      link.release_holds($realtime);
      drain();
      for (int i = 0; i < others_records[round]; i++)
        push(request(OP_PUT, 2 + i % 2, 1));
      wait_engine_idle();
      for (int i = 0; i < 40; i++)
        push(request(OP_PUT, 1, 1 + i % 3));
      wait_engine_idle();
    end

    // replays that have sent their packets end beside other replays
    replay_end_beside_held_replay();
    replay_end_before_rewinds();
    replay_end_cases();
    sweep_beside_lone_walks();

    // model cases C4 and C5
    freed_under_walk();
    freed_ahead_of_walk();
    rewind_full_log();

    // replays ended by their acknowledgement
    replay_end_on_ack_cases();

    // combiner write lanes beside replay reads
    lanes_beside_replay();
    parked_beat_beside_heads();
    drain();
    finish_run();
  endtask

  // Stream 1 holds 40 unacknowledged 8-flit packets and is nacked three
  // times, 600 cycles apart, while requests of streams 2 to 7 arrive back to
  // back. Replay and new flits alternate, so a bank is read in nearly every
  // cycle and the new-record queue backs up behind the shared link. Head
  // flits and closed packets then wait while body beats go on, and the lane
  // writes meet reads of their banks. The first pass takes random requests
  // (40% small puts, the rest puts, gets and atomics of 1 to 8 beats, to
  // destinations 0 to 3), the second lane patterns of streams 2 to 4 and 5
  // to 7 with a first put of 1 to 7 beats and an 8-beat second put.
  task automatic lanes_beside_replay();
    for (int pass = 0; pass < 2; pass++)
      lanes_beside_replay_pass(pass);
  endtask

  task automatic lanes_beside_replay_pass(int pass);
    longint first;
    longint beats;
    longint replayed;
    drain(5000);
    link.hold_ns[1] = 100000;
    first = model.stream_state[1].max_sent + 1;
    for (int i = 0; i < 40; i++)
      push(request(OP_PUT, 1, 8));
    wait_engine_idle();
    wait_sent(1, first + 39);

    stream_list(2, 7);
    traffic.set_full_puts();
    traffic.round_robin      = 0;
    traffic.weight_full      = 0;
    traffic.weight_small     = 2;
    traffic.weight_request   = 3;
    traffic.destination_span = 4;
    beats    = ingress_beats;
    replayed = egress_replay_flits;
    traffic_on = pass == 0;
    for (int i = 0; i < 3; i++) begin
      link.inject.push_back(ack_message(ACK_NACK, 1, int'(first)));
      for (int k = 0; k < 600; k++) begin
        if (pass == 1 && engine_queue.size() < 5)
          push_lane_pattern(2 + 3 * (k % 2), 1 + (k / 2) % 7, 8, 10 + k % 3);
        @(posedge core_clk);
      end
    end
    traffic_on = 0;
    wait_engine_idle();
    $display("lanes beside replay reads, %s: %0d beats taken and %0d flits replayed in 1,800 cycles",
             pass == 0 ? "random requests" : "lane patterns", ingress_beats - beats, egress_replay_flits - replayed);
    require(egress_replay_flits - replayed >= 600, "replay flits beside new requests");
    require(ingress_beats - beats >= 600, "requests taken during the replays");
    link.release_hold(1, $realtime);
    traffic.round_robin = 1;
    traffic.set_full_puts();
    drain();
  endtask

  // Stream 0 keeps eight open epochs with its acks held. A fenced small put
  // of it, which needs a ninth epoch, and a small put of it to another
  // destination wait in both closed entries at flits g and g + 1. A small put
  // of stream 3 opens its slot, and a 2-beat put of stream 1, a 5-beat put of
  // stream 2 and a get of stream 3 follow, so the second put's last flit
  // g + 8 falls in the bank of flit g and on the lane of the first put's
  // head flit g + 2. The ack that retires stream 0's oldest epoch is taken 0
  // to 15 cycles after the first put, so the two closed packets commit
  // beside every body beat of the second put, while a replay of stream 7
  // reads a bank in nearly every cycle. Where flit g's write meets a read of
  // its bank, the last body beat parks while both head flits wait and the
  // get hands over its slot. Each offset is taken 16 times, at other places
  // of the replay.
  task automatic parked_beat_beside_heads();
    longint epoch_last[$];
    longint next_sequence;
    longint first;
    longint trials;
    drain(5000);
    config_write(REG_WINDOW, 8);
    wait_engine_idle();
    link.hold_ns[0] = 100000;
    first = model.stream_state[0].max_sent + 1;
    for (int i = 0; i < EPOCH_LIMIT; i++) begin
      push(request(OP_PUT, 0, 1, 1));
      epoch_last.push_back(first + i);
    end
    next_sequence = first + EPOCH_LIMIT;
    wait_engine_idle();
    wait_sent(0, next_sequence - 1);

    trials = 0;
    for (int block = 0; block < 16; block++) begin
      longint replay_first;
      link.hold_ns[7] = 100000;
      replay_first = model.stream_state[7].max_sent + 1;
      for (int i = 0; i < 24; i++)
        push(request(OP_PUT, 7, 8));
      wait_engine_idle();
      wait_sent(7, replay_first + 23);
      for (int offset = 0; offset < 16; offset++) begin
        real start_ns;
        if (offset % 2 == 0)
          link.inject.push_back(ack_message(ACK_NACK, 7, int'(replay_first + block % 4)));

        // both closed entries held behind stream 0's ninth epoch
        push(small_put(0, 70, 1));
        push(small_put(0, 71));
        wait_engine_idle();
        wait_core(14);
        push(small_put(3, 72));
        wait_engine_idle();

        @(posedge core_clk);
        start_ns = $realtime + 4 * core_period_ns;
        accept_at(request(OP_PUT, 1, 2), start_ns);
        push(request(OP_PUT, 2, 5));
        push(request(OP_GET, 3, 1));
        link.send_at(ack_message(ACK_ACK, 0, int'(epoch_last.pop_front())), start_ns + offset * core_period_ns);
        epoch_last.push_back(next_sequence + 1);
        next_sequence += 2;
        wait_engine_idle();
        wait_sent(0, next_sequence - 1, 200);
        wait_core(10);
        trials++;
      end
      link.release_hold(7, $realtime);
      wait_core(40);
    end
    $display("parked beat beside two head flits: %0d cases", trials);
    link.release_hold(0, $realtime);
    drain();
  endtask

  // ==========================================================================
  // Replay end and freeing cases
  // ==========================================================================

  // A long rewind of stream 6 throttles stream 4's walk through the kept
  // queue. Once stream 4 is acknowledged and its space returned, none of its
  // flits may carry eg_replay, and its next packet is a first sending.
  task automatic replay_end_beside_long_rewind(int offset);
    int     early;
    int     late;
    longint early_first;
    longint late_first;
    longint first;
    early = 4;
    late  = 6;
    drain(5000);
    link.hold_ns[early] = 100000;
    link.hold_ns[late]  = 100000;
    early_first = model.stream_state[early].max_sent + 1;
    late_first  = model.stream_state[late].max_sent + 1;
    push(request(OP_PUT, early, 8, 1));
    push(request(OP_PUT, early, 8));
    for (int i = 0; i < 100; i++)
      push(request(OP_PUT, late, 8, i == 0));
    wait_engine_idle();
    wait_sent(early, early_first + 1);
    wait_sent(late, late_first + 99);
    wait_core(40);

    link.inject.push_back(ack_message(ACK_NACK, early, int'(early_first)));
    wait_core(offset);
    link.inject.push_back(ack_message(ACK_NACK, late, int'(late_first)));
    wait_core(200);
    link.inject.push_back(ack_message(ACK_ACK, early, int'(early_first + 1)));
    log_after_return(early, 800, 100, first);
    replay_over[early] = first >= 0;
    expect_first_sending(early, first);
    wait_core(100);
    replay_over[early] = 0;
    link.release_holds($realtime);
    drain(5000);
  endtask

  // The near stream is rewound ahead of the far stream's long replay, so its
  // walk goes alone. With its acknowledgements held, its replay still ends
  // once it has sent its newest packet, and its next packet is a first sending.
  task automatic lone_walk_end(int near, int far);
    longint far_first;
    longint near_first;
    longint first;
    drain(5000);
    link.hold_ns[far]  = 100000;
    link.hold_ns[near] = 100000;
    far_first  = model.stream_state[far].max_sent + 1;
    near_first = model.stream_state[near].max_sent + 1;
    for (int i = 0; i < 60; i++)
      push(request(OP_PUT, far, 8, i == 0));
    push(request(OP_PUT, near, 1, 1));
    push(request(OP_PUT, near, 1));
    wait_engine_idle();
    wait_sent(far, far_first + 59);
    wait_sent(near, near_first + 1);
    wait_core(40);

    link.inject.push_back(ack_message(ACK_NACK, far, int'(far_first)));
    wait_core(30);
    link.inject.push_back(ack_message(ACK_NACK, near, int'(near_first)));
    wait_core(200);
    require(model.stream_state[near].replay_reached >= near_first + 1, "lone replay of the near stream");
    replay_over[near] = 1;
    first = model.stream_state[near].max_sent + 1;
    push(request(OP_PUT, near, 1));
    wait_engine_idle();
    wait_sent(near, first);
    wait_core(50);
    replay_over[near] = 0;
    link.release_holds($realtime);
    drain(5000);
  endtask

  // The near stream's replay is one single-flit packet, rewound while the far
  // stream replays. Egress is held from the cycle after the near nack, while
  // the FIFO still has space, so the near flit reaches the FIFO within the
  // replay latency and the near replay is over, while the far stream's kept
  // records wait. A packet that the near stream logs during the hold must be
  // a first sending. The far replay is 2 packets further on at the second
  // delay, so that another kept record is in progress at the hold.
  task automatic replay_end_beside_held_egress(int near, int far, int delay);
    longint far_first;
    longint near_first;
    longint flits;
    longint limit;
    drain(5000);
    link.hold_ns[far]  = 100000;
    link.hold_ns[near] = 100000;
    far_first  = model.stream_state[far].max_sent + 1;
    near_first = model.stream_state[near].max_sent + 1;
    for (int i = 0; i < 16; i++)
      push(request(OP_PUT, far, 8, i == 0));
    push(request(OP_PUT, near, 1, 1));
    wait_engine_idle();
    wait_sent(far, far_first + 15);
    wait_sent(near, near_first);
    wait_core(40);

    link.inject.push_back(ack_message(ACK_NACK, far, int'(far_first)));
    wait_core(delay);
    flits = egress_stream_flits[near];
    link.inject.push_back(ack_message(ACK_NACK, near, int'(near_first)));
    wait_core(3);
    eg_hold = 1;
    wait_core(40);
    push(request(OP_PUT, near, 1));
    wait_engine_idle();
    wait_core(20);
    eg_hold = 0;
    limit = core_cycle + 100;
    while (egress_stream_flits[near] == flits && core_cycle < limit)
      @(posedge core_clk);
    require(egress_stream_flits[near] == flits + 1, "replay of the near stream's one packet");
    replay_over[near] = 1;
    expect_first_sending(near, near_first + 1);
    wait_core(20);
    replay_over[near] = 0;
    link.release_holds($realtime);
    drain(5000);
  endtask

  task automatic replay_end_cases();
    int offsets[3] = '{20, 45, 70};
    foreach (offsets[i])
      replay_end_beside_long_rewind(offsets[i]);
    for (int s = 0; s < model.streams; s++)
      lone_walk_end(s, (s + 3) % model.streams);
    for (int s = 0; s < model.streams; s++) begin
      replay_end_beside_held_egress(s, (s + 3) % model.streams, 30);
      replay_end_beside_held_egress(s, (s + 3) % model.streams, 46);
    end
  endtask

  // Streams 6 and 7 are rewound ahead of stream 5's sweep, so they walk
  // alone and stream 5 keeps the sweep. The sweep takes every second walker
  // read, so stream 5's replay passes each record of the log within two cycles.
  task automatic sweep_beside_lone_walks();
    int     sweeper;
    int     filler;
    int     lone[2];
    longint lone_first[2];
    longint sweep_first;
    longint sweep_last;
    longint records;
    longint limit;
    real    start_ns;
    real    cycles;
    sweeper = 5;
    filler  = 1;
    lone    = '{6, 7};
    eg_mode = 0;
    drain(5000);
    link.hold_ns[sweeper] = 100000;
    foreach (lone[i])
      link.hold_ns[lone[i]] = 100000;

    // Stream 5 has one packet before the lone walks' first records and one in
    // every ten records after them. A walk ahead of stream 5's own walk passes
    // those records before stream 5 needs them, so it cannot keep them.
    sweep_first = model.stream_state[sweeper].max_sent + 1;
    sweep_last  = sweep_first + 31;
    records     = 1;
    push(request(OP_PUT, sweeper, 1, 1));
    foreach (lone[i]) begin
      for (int k = 0; k < 10; k++)
        push(request(OP_PUT, i == 0 && k == 4 ? sweeper : filler, 1));
      lone_first[i] = model.stream_state[lone[i]].max_sent + 1;
      push(request(OP_PUT, lone[i], 1, 1));
      records += 11;
    end
    for (int packet = 0; packet < 30; packet++) begin
      for (int k = 0; k < 9; k++)
        push(request(OP_PUT, filler, 1));
      push(request(OP_PUT, sweeper, 1));
      records += 10;
    end
    wait_sent(sweeper, sweep_last);
    wait_core(100);

    start_ns = $realtime;
    link.inject.push_back(ack_message(ACK_NACK, sweeper, int'(sweep_first)));
    foreach (lone[i])
      link.inject.push_back(ack_message(ACK_NACK, lone[i], int'(lone_first[i])));
    limit = core_cycle + 100;
    while (model.stream_state[sweeper].replay_reached != sweep_first && core_cycle < limit)
      @(posedge core_clk);
    require(model.stream_state[sweeper].replay_reached == sweep_first, "replay of the sweep's stream");
    limit = core_cycle + 4 * records;
    while (model.stream_state[sweeper].replay_reached < sweep_last && core_cycle < limit)
      @(posedge core_clk);
    cycles = ($realtime - start_ns) / core_period_ns;
    $display("sweep beside two lone walks: stream %0d replays its packets over %0d records in %0.1f core cycles", sweeper,
             records, cycles);
    if (model.stream_state[sweeper].replay_reached < sweep_last)
      bench_fail($sformatf("sweep beside two lone walks: stream %0d replay did not reach packet %0d in %0d cycles", sweeper,
                           sweep_last, 4 * records));
    else if (cycles > 2 * records + 60)
      bench_fail($sformatf("sweep beside two lone walks: stream %0d replay took %0.1f core cycles over %0d records, more than %0d",
                           sweeper, cycles, records, 2 * records + 60));
    link.release_holds($realtime);
    drain(5000);
  endtask

  // Model case C4. Stream 1's walk passes over the records of stream 2, which
  // are acknowledged, while the acknowledgement of stream 1's first epoch
  // lets the free pointer follow the walk. The log is full and stream 3 waits
  // for every freed record, so a record freed ahead of the walk would be
  // written again before the walk has passed it.
  task automatic freed_under_walk();
    int     walker;
    int     fast;
    int     waiting;
    longint first;
    longint later;
    walker  = 1;
    fast    = 2;
    waiting = 3;
    drain(5000);
    link.hold_ns[walker] = 100000;
    link.hold_ns[5]      = 100000;
    link.hold_ns[6]      = 100000;
    first = model.stream_state[walker].max_sent + 1;
    push(request(OP_PUT, walker, 1, 1));
    push(request(OP_PUT, walker, 1));
    for (int i = 0; i < 600; i++)
      push(request(OP_PUT, fast, 1));
    push(request(OP_PUT, walker, 1, 1));
    for (int i = 0; i < LOG_RECORDS - 603; i++)
      push(request(OP_PUT, 5 + i % 2, 1));
    for (int i = 0; i < 200; i++)
      push(request(OP_PUT, waiting, 1));
    while (engine_queue.size() > 200 && core_cycle < watchdog_cycles)
      @(posedge core_clk);
    wait_sent(walker, first + 2);
    wait_core(200);
    require(model.engine_records == 0 && engine_queue.size() >= 190, "record log full behind the walking stream");

    later = model.stream_state[walker].max_sent;
    link.inject.push_back(ack_message(ACK_NACK, walker, int'(first)));
    wait_core(20);
    link.inject.push_back(ack_message(ACK_ACK, walker, int'(first + 1)));
    wait_core(900);
    require(model.stream_state[walker].replay_reached >= later, "walk past the acknowledged stream's records");
    wait_engine_idle();
    link.release_holds($realtime);
    drain();
  endtask

  // Model case C4 with the walk stopped. Stream 1's walk stands in stream 2's
  // acknowledged records while stream 4, rewound ahead of it, fills the kept
  // queue behind held egress. Stream 1's first epoch is then acknowledged, so
  // the free pointer comes up to the walk. Stream 3's waiting requests take
  // every freed record, so a record freed ahead of the walk would bring the
  // write pointer round to the walk before stream 1's last packet is read.
  task automatic freed_ahead_of_walk();
    int     walker;
    int     fast;
    int     ahead;
    int     waiting;
    longint first;
    longint ahead_first;
    longint later;
    walker  = 1;
    fast    = 2;
    ahead   = 4;
    waiting = 3;
    drain(5000);
    link.hold_ns[walker] = 100000;
    link.hold_ns[ahead]  = 100000;
    link.hold_ns[5]      = 100000;
    link.hold_ns[6]      = 100000;
    first       = model.stream_state[walker].max_sent + 1;
    ahead_first = model.stream_state[ahead].max_sent + 1;
    push(request(OP_PUT, walker, 1, 1));
    push(request(OP_PUT, walker, 1));
    for (int i = 0; i < 200; i++)
      push(request(OP_PUT, fast, 1));
    for (int i = 0; i < 10; i++)
      push(request(OP_PUT, ahead, 8, i == 0));
    push(request(OP_PUT, walker, 1, 1));
    for (int i = 0; i < LOG_RECORDS - 213; i++)
      push(request(OP_PUT, 5 + i % 2, 1));
    for (int i = 0; i < 300; i++)
      push(request(OP_PUT, waiting, 1));
    while (engine_queue.size() > 300 && core_cycle < watchdog_cycles)
      @(posedge core_clk);
    wait_sent(walker, first + 2);
    wait_core(200);
    require(model.engine_records == 0 && engine_queue.size() >= 290, "record log full behind the stopped walk");

    later = model.stream_state[walker].max_sent;
    eg_hold = 1;
    link.inject.push_back(ack_message(ACK_NACK, walker, int'(first)));
    wait_core(5);
    link.inject.push_back(ack_message(ACK_NACK, ahead, int'(ahead_first)));
    wait_core(50);
    link.inject.push_back(ack_message(ACK_ACK, walker, int'(first + 1)));
    wait_core(400);
    eg_hold = 0;
    wait_core(600);
    require(model.stream_state[walker].replay_reached >= later, "stopped walk on to the stream's last packet");
    link.release_holds($realtime);
    wait_engine_idle();
    drain();
  endtask

  // Model case C5. Every record is in use and stream 2's oldest packet is the
  // oldest record, so its rewind starts where the log is full. The replay must
  // send all four packets before the stream's next one.
  task automatic rewind_full_log();
    int     stream;
    longint first;
    stream = 2;
    drain(5000);
    for (int s = 0; s < model.streams; s++)
      link.hold_ns[s] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    push(request(OP_PUT, stream, 1, 1));
    for (int i = 0; i < 3; i++)
      push(request(OP_PUT, stream, 1 + i));
    for (int i = 0; i < LOG_RECORDS - 4; i++)
      push(request(OP_PUT, 3 + i % 4, 1));
    push(request(OP_PUT, stream, 2));
    while (engine_queue.size() > 1 && core_cycle < watchdog_cycles)
      @(posedge core_clk);
    wait_sent(stream, first + 3);
    wait_core(300);
    require(model.engine_records == 0 && engine_queue.size() == 1, "record log full with the stream's packet waiting");

    link.inject.push_back(ack_message(ACK_NACK, stream, int'(first)));
    wait_core(100);
    require(model.stream_state[stream].replay_reached >= first + 3, "replay of the full log's oldest packets");
    link.release_holds($realtime);
    wait_engine_idle();
    drain();
  endtask

  // ==========================================================================
  // Replay end on acknowledgement and rewinds without a walk
  // ==========================================================================

  // Stream 1's replay of one epoch is acknowledged in full as its first flit
  // reaches the port. The model fails any packet of it whose first flit
  // reaches the FIFO more than 7 cycles after the ack. A packet logged 11
  // cycles after the ack must be a first sending. One logged sooner can come
  // before the replay's end, and must then follow the replay's last packet
  // whole.
  task automatic replay_ended_by_ack(int packets, int later_cycles);
    int     stream;
    longint first;
    longint last;
    longint later;
    longint limit;
    stream = 1;
    drain(5000);
    link.hold_ns[stream] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    last  = first + packets - 1;
    for (int i = 0; i < packets; i++)
      push(request(OP_PUT, stream, 8, i == 0));
    wait_engine_idle();
    wait_sent(stream, last);
    wait_core(40);
    link.inject.push_back(ack_message(ACK_NACK, stream, int'(first)));
    limit = core_cycle + 100;
    while (model.stream_state[stream].replay_reached != first && core_cycle < limit)
      @(posedge core_clk);
    require(model.stream_state[stream].replay_reached == first, "replay of the acknowledged epoch");
    link.inject.push_back(ack_message(ACK_ACK, stream, int'(last)));
    while (model.stream_state[stream].acked < last && core_cycle < limit)
      @(posedge core_clk);
    if (later_cycles >= 0) begin
      wait_core(later_cycles);
      later = model.stream_state[stream].max_sent + 1;
      push(request(OP_PUT, stream, 1));
      wait_sent(stream, later, 300);
      if (later_cycles >= 11 && model.stream_state[stream].packets.exists(later)
          && model.stream_state[stream].packets[later].first_replay)
        bench_fail($sformatf("stream %0d packet %0d logged %0d cycles after its replay was acknowledged in full is first sent with eg_replay set",
                             stream, later, later_cycles));
    end
    wait_core(300);
    link.release_hold(stream, $realtime);
    drain(5000);
  endtask

  // Stream 3 sends four 8-beat packets, the first fenced, and none is
  // acknowledged. A nack of the first is taken at core edge c, an ack of the
  // last at c + ack_offset, and a 1-beat put of the stream is accepted at
  // c + put_offset. The ack leaves out every packet whose first flit is read
  // 3 or more cycles after it, so none may reach the FIFO more than 7 cycles
  // after the ack, whether the put keeps the replay going or not. At the
  // offsets of 14 the replay is reading packet 2 when the ack applies, so it
  // sends packets 1 and 2 alone. The replayed packets follow in sequence
  // without a gap, and the new packet leaves once, after the replay's last
  // one.
  task automatic ack_end_beside_commit(int ack_offset, int put_offset);
    int         stream;
    longint     first;
    longint     later;
    longint     expected;
    real        nack_ns;
    real        ack_ns;
    int         later_count;
    int         replayed;
    rtb_request put;
    string      what;
    string      order;
    longint     target[$];
    stream = 3;
    drain(5000);
    link.hold_ns[stream] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    later = first + 4;
    for (int i = 0; i < 4; i++)
      push(request(OP_PUT, stream, 8, i == 0));
    wait_engine_idle();
    wait_sent(stream, first + 3);
    wait_core(40);

    // nack at edge c, then the ack and the put
    @(posedge core_clk);
    nack_ns = $realtime + 3 * core_period_ns;
    ack_ns  = nack_ns + ack_offset * core_period_ns;
    put     = request(OP_PUT, stream, 1);
    latency_watch(stream);
    watch_stream(stream);
    link.send_at(ack_message(ACK_NACK, stream, int'(first)), nack_ns);
    link.send_at(ack_message(ACK_ACK, stream, int'(first + 3)), ack_ns);
    accept_at(put, nack_ns + put_offset * core_period_ns);
    wait_engine_idle();
    wait_sent(stream, later, 400);
    wait_core(60);
    watched_stream = -1;
    what = $sformatf("stream %0d ack %0d cycles and put %0d cycles after the nack", stream, ack_offset, put_offset);
    require(same_edge(watched_taken_ns(ACK_NACK), nack_ns) && same_edge(watched_taken_ns(ACK_ACK), ack_ns)
            && same_edge(put.first_ns, nack_ns + put_offset * core_period_ns), {what, ", at their edges"});
    target.push_back(first);
    check_nack_latencies(what, target);

    // start flits after the nack, in order
    order       = "";
    later_count = 0;
    replayed    = 0;
    expected    = first;
    foreach (watched_sequence[i]) begin
      longint sequence_number;
      sequence_number = first + longint'($signed(16'(watched_sequence[i] - 16'(first))));
      order = {order, $sformatf(" %0d", sequence_number)};
      if (later_count > 0 && sequence_number != later)
        bench_fail($sformatf("%s: packet %0d sent after the new packet %0d", what, sequence_number, later));
      if (sequence_number == later) begin
        later_count++;
        continue;
      end
      if (!watched_replay[i] || sequence_number > first + 3)
        continue;
      replayed++;
      if (sequence_number != expected)
        bench_fail($sformatf("%s: the replay sends acknowledged packet %0d after packet %0d, so it went on past the ack that covers it",
                             what, sequence_number, expected - 1));
      expected = sequence_number + 1;
      // The link takes a flit every cycle and only this stream sends, so no
      // flit waits in the FIFO.
      if (watched_appear_ns[i] > ack_ns) begin
        int late;
        late = int'($ceil((watched_appear_ns[i] - ack_ns) / core_period_ns - 0.001)) - FIFO_LATENCY;
        if (late > ACK_READ_WINDOW + READ_TO_FIFO)
          bench_fail($sformatf("%s: acknowledged packet %0d sent again, its first flit %0d core cycles after the ack, limit %0d",
                               what, sequence_number, late, ACK_READ_WINDOW + READ_TO_FIFO));
      end
    end
    if (later_count != 1)
      bench_fail($sformatf("%s: packet %0d sent %0d times (start flits%s)", what, later, later_count, order));
    if (ack_offset == 14 && put_offset == 14 && replayed != 2)
      bench_fail($sformatf("%s: start flits%s, where the replay sends packets %0d and %0d alone", what, order, first, first + 1));
    $display("%s: start flits%s", what, order);
    link.release_hold(stream, $realtime);
    drain(5000);
  endtask

  // Stream 3 sends eight packets of 1 to 3 flits in one epoch, none
  // acknowledged, and a nack of the first is taken at core edge c. An ack of
  // packet first + covered is taken at c + offset. Over the offsets and the
  // packets covered, the ack is applied at every edge at which the kept
  // engine loads a record of the replay, also with that record the newest
  // one that the ack covers. A covered packet whose first flit is read 3 or
  // more cycles after the ack is left out, so none may reach the FIFO more
  // than 7 cycles after the ack. The rest of the replay goes on in order.
  task automatic ack_beside_kept_load(int offset, int covered);
    int     stream;
    int     lengths[8] = '{2, 1, 1, 3, 1, 2, 1, 1};
    longint first;
    longint expected;
    real    nack_ns;
    real    ack_ns;
    string  what;
    string  order;
    stream = 3;
    drain(5000);
    link.hold_ns[stream] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    foreach (lengths[i])
      push(request(OP_PUT, stream, lengths[i], i == 0));
    wait_engine_idle();
    wait_sent(stream, first + 7);
    wait_core(40);

    // nack at edge c, then the ack
    @(posedge core_clk);
    nack_ns = $realtime + 3 * core_period_ns;
    ack_ns  = nack_ns + offset * core_period_ns;
    watch_stream(stream);
    link.send_at(ack_message(ACK_NACK, stream, int'(first)), nack_ns);
    link.send_at(ack_message(ACK_ACK, stream, int'(first + covered)), ack_ns);
    while ($realtime < ack_ns + 60 * core_period_ns)
      @(posedge core_clk);
    watched_stream = -1;
    what = $sformatf("stream %0d ack of packet %0d of 8, %0d cycles after the nack", stream, covered + 1, offset);
    require(same_edge(watched_taken_ns(ACK_NACK), nack_ns) && same_edge(watched_taken_ns(ACK_ACK), ack_ns),
            {what, ", at their edges"});

    // replayed packets in order, none covered and late
    order    = "";
    expected = first;
    foreach (watched_sequence[i]) begin
      longint sequence_number;
      sequence_number = first + longint'($signed(16'(watched_sequence[i] - 16'(first))));
      order = {order, $sformatf(" %0d", sequence_number)};
      if (!watched_replay[i])
        continue;
      if (sequence_number < expected)
        bench_fail($sformatf("%s: the replay sends packet %0d after packet %0d", what, sequence_number, expected - 1));
      expected = sequence_number + 1;
      // The link takes a flit every cycle and only this stream sends, so no
      // flit waits in the FIFO.
      if (sequence_number <= first + covered && watched_appear_ns[i] > ack_ns) begin
        int late;
        late = int'($ceil((watched_appear_ns[i] - ack_ns) / core_period_ns - 0.001)) - FIFO_LATENCY;
        if (late > ACK_READ_WINDOW + READ_TO_FIFO)
          bench_fail($sformatf("%s: acknowledged packet %0d sent again, its first flit %0d core cycles after the ack, limit %0d",
                               what, sequence_number, late, ACK_READ_WINDOW + READ_TO_FIFO));
      end
    end
    if (covered < 7 && expected != first + 8)
      bench_fail($sformatf("%s: the replay ends at packet %0d of 8 (start flits%s)", what, expected - first, order));
    link.release_hold(stream, $realtime);
  endtask

  // Cases of +test=nack: acks applied as the kept engine loads
  task automatic kept_load_ack_cases();
    int  covered_starts;
    real latency_min_ns;
    real latency_max_ns;
    covered_starts = model.covered_starts;
    latency_min_ns = link.latency_min_ns;
    latency_max_ns = link.latency_max_ns;
    link.latency_min_ns = 20;
    link.latency_max_ns = 40;
    for (int offset = 1; offset <= 20; offset++)
      for (int covered = 0; covered < 8; covered++)
        ack_beside_kept_load(offset, covered);
    $display("acks beside kept engine loads: %0d replayed start flits of covered packets judged by the model",
             model.covered_starts - covered_starts);
    require(model.covered_starts > covered_starts, "replayed packets that an ack during the replay covers");
    link.latency_min_ns = latency_min_ns;
    link.latency_max_ns = latency_max_ns;
    drain(5000);
  endtask

  // Stream 1 replays with the sweep while stream 2's lone walk, ahead of the
  // sweep, reaches stream 1's next packet. Egress is held until the kept
  // queue is full, so after its release the walker reads one record at a
  // time and the lone read of stream 1's packet is the only one in flight.
  // Stream 1's last packet is acknowledged at each offset around that read,
  // and a new packet of stream 1 follows 10 cycles after the ack. No record
  // of stream 1 may be sent once its replay has ended, so the new packet
  // leaves whole and in order.
  task automatic ack_end_beside_lone_read(int offset, int fillers);
    int     joined;
    int     lone;
    int     filler;
    longint joined_first;
    longint lone_first;
    longint limit;
    joined = 1;
    lone   = 2;
    filler = 3;
    drain(5000);
    link.hold_ns[joined] = 100000;
    link.hold_ns[lone]   = 100000;
    joined_first = model.stream_state[joined].max_sent + 1;
    lone_first   = model.stream_state[lone].max_sent + 1;
    push(request(OP_PUT, joined, 1, 1));
    for (int i = 0; i < fillers; i++)
      push(request(OP_PUT, filler, 1));
    push(request(OP_PUT, lone, 1, 1));
    for (int k = 0; k < 7; k++)
      push(request(OP_PUT, lone, 8));
    push(request(OP_PUT, joined, 8));
    for (int k = 0; k < 2; k++)
      push(request(OP_PUT, lone, 8));
    wait_engine_idle();
    wait_sent(joined, joined_first + 1);
    wait_sent(lone, lone_first + 9);
    wait_core(40);
    eg_hold = 1;
    wait_core(8);
    link.inject.push_back(ack_message(ACK_NACK, joined, int'(joined_first)));
    wait_core(6);
    link.inject.push_back(ack_message(ACK_NACK, lone, int'(lone_first)));
    wait_core(100);
    eg_hold = 0;
    wait_core(offset);
    link.inject.push_back(ack_message(ACK_ACK, joined, int'(joined_first + 1)));
    limit = core_cycle + 100;
    while (model.stream_state[joined].acked < joined_first + 1 && core_cycle < limit)
      @(posedge core_clk);
    wait_core(10);
    push(request(OP_PUT, joined, 1));
    wait_core(300);
    link.release_holds($realtime);
    drain(5000);
  endtask

  // After a core reset with egress held, the restart packets wait in the
  // new-record queue. A link reset flushes the egress FIFO, and the release
  // rewinds send each restart packet again. None may then leave a second
  // time as a first sending.
  task automatic restart_rewind_at_link_reset(int delay, int length);
    drain(5000);
    eg_hold = 1;
    wait_core(4);
    core_reset_pulse(6, 0.3 * core_period_ns);
    wait_core(delay);
    link_reset_pulse(length, 0.4 * link_period_ns);
    eg_hold = 0;
    for (int s = 0; s < model.streams; s++)
      while (model.stream_state[s].waiting_restart && core_cycle < watchdog_cycles - 5000)
        wait_core(10);
    wait_core(200);
    drain(5000);
  endtask

  // After a core reset stream 4 holds only its restart packet, which waits
  // on the link. Its restart ack is taken at core edge a, and a 1-beat put of
  // the stream is accepted at a + offset. Over the offsets the put's packet
  // commits at each edge around the one at which the restart ack's lookup
  // copies the stream's epoch table. The packet must leave before the
  // stream's next one, accepted at a + 30, and within 200 core cycles of the
  // ack. A timeout at the reset values of TIMEOUT and PRESCALE comes after
  // 4,096 cycles.
  task automatic restart_ack_beside_commit(int offset);
    int         stream;
    int         tag;
    real        ack_ns;
    real        put_ns;
    real        first_ns;
    real        next_ns;
    longint     limit;
    rtb_request put;
    string      what;
    string      order;
    stream = 4;
    what   = $sformatf("stream %0d put %0d cycles after its restart ack", stream, offset);
    drain(5000);

    // restart packet held on the link
    link.hold_restart[stream] = 1;
    core_reset_pulse(4, 0.4 * core_period_ns);
    limit = core_cycle + 3000;
    while (!model.credits_loaded && core_cycle < limit)
      @(posedge core_clk);
    for (int s = 0; s < model.streams; s++)
      while (s != stream && model.stream_state[s].waiting_restart && core_cycle < limit)
        @(posedge core_clk);
    while (!link.held_valid[stream] && core_cycle < limit)
      @(posedge core_clk);
    require(link.held_valid[stream] && model.stream_state[stream].waiting_restart,
            {what, ", with its restart packet held on the link"});
    wait_core(20);

    // restart ack at edge a, the put around it
    tag = link.take_held(stream);
    @(posedge core_clk);
    ack_ns = $realtime + 12 * core_period_ns;
    put_ns = ack_ns + offset * core_period_ns;
    put    = request(OP_PUT, stream, 1);
    watch_stream(stream);
    link.send_at(ack_message(ACK_RESTART, stream, tag), ack_ns);
    accept_at(put, put_ns);
    while ($realtime < ack_ns + 30 * core_period_ns)
      @(posedge core_clk);
    push(request(OP_PUT, stream, 1));
    wait_engine_idle();
    limit = core_cycle + 300;
    while (model.stream_state[stream].max_sent < 2 && core_cycle < limit)
      @(posedge core_clk);
    wait_core(20);
    watched_stream = -1;
    require(same_edge(watched_taken_ns(ACK_RESTART), ack_ns) && same_edge(put.first_ns, put_ns), {what, ", at their edges"});

    // packet 1 ahead of packet 2, well before a timeout
    order    = "";
    first_ns = -1.0;
    next_ns  = -1.0;
    foreach (watched_sequence[i]) begin
      order = {order, $sformatf(" %0d", watched_sequence[i])};
      if (watched_sequence[i] == 1 && first_ns < 0)
        first_ns = watched_appear_ns[i];
      if (watched_sequence[i] == 2 && next_ns < 0)
        next_ns = watched_appear_ns[i];
    end
    if (first_ns < 0)
      bench_fail($sformatf("%s: packet 1 not sent (start flits%s)", what, order));
    else if (next_ns >= 0 && next_ns < first_ns)
      bench_fail($sformatf("%s: packet 2 left ahead of packet 1 (start flits%s)", what, order));
    else if (first_ns > ack_ns + 200 * core_period_ns)
      bench_fail($sformatf("%s: packet 1 left %0.0f core cycles after the restart ack, limit 200", what,
                           (first_ns - ack_ns) / core_period_ns));
    if (next_ns < 0)
      bench_fail($sformatf("%s: packet 2 not sent (start flits%s)", what, order));
    $display("%s: start flits%s, packet 1 at the port %0.0f core cycles after the ack", what, order,
             (first_ns - ack_ns) / core_period_ns);
    drain(5000);
  endtask

  // Stream 2's lone walk stands at the write position while stream 1's sweep
  // passes 700 records, so stream 2 stays in replay. Its packet logged during
  // the replay is sent by it while its record waits behind other streams'
  // packets in the new-record queue. It is acknowledged as a link reset
  // begins, and after the release it must not leave again as a first sending.
  task automatic link_reset_after_replay_ack();
    int     sweeper;
    int     lone;
    int     filler;
    longint sweep_first;
    longint lone_first;
    longint packet;
    sweeper = 1;
    lone    = 2;
    filler  = 3;
    drain(5000);
    link.hold_ns[sweeper] = 100000;
    link.hold_ns[lone]    = 100000;
    sweep_first = model.stream_state[sweeper].max_sent + 1;
    lone_first  = model.stream_state[lone].max_sent + 1;
    push(request(OP_PUT, sweeper, 1, 1));
    for (int i = 0; i < 700; i++)
      push(request(OP_PUT, filler, 1));
    push(request(OP_PUT, lone, 8, 1));
    wait_engine_idle();
    wait_sent(lone, lone_first);
    wait_core(300);
    link.inject.push_back(ack_message(ACK_NACK, sweeper, int'(sweep_first)));
    wait_core(4);
    link.inject.push_back(ack_message(ACK_NACK, lone, int'(lone_first)));
    wait_core(30);
    eg_mode    = 1;
    eg_percent = 50;
    for (int i = 0; i < 14; i++)
      push(request(OP_PUT, 4 + i % 4, 8));
    packet = lone_first + 1;
    push(request(OP_PUT, lone, 1));
    wait_engine_idle();
    wait_sent(lone, packet, 1000);
    link.inject.push_back(ack_message(ACK_ACK, lone, int'(packet)));
    link_reset_pulse(10, 0.5 * link_period_ns);
    eg_mode = 0;
    wait_core(600);
    link.release_holds($realtime);
    drain(5000);
  endtask

  // Stream 1's replay sends packets 1 to 3 while packet 3's record waits
  // behind other streams' packets. An ack of 3 and then a nack of 2 follow:
  // the nack's rewind finds nothing, and packet 3 must not leave again.
  task automatic rewind_finds_nothing();
    int     stream;
    longint first;
    stream = 1;
    drain(5000);
    link.hold_ns[stream] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    push(request(OP_PUT, stream, 8, 1));
    push(request(OP_PUT, stream, 8));
    wait_engine_idle();
    wait_sent(stream, first + 1);
    wait_core(40);

    // egress is full of other streams' packets when the nack comes
    eg_hold = 1;
    for (int i = 0; i < 10; i++)
      push(request(OP_PUT, 2 + i % 6, 8));
    wait_engine_idle();
    wait_core(20);
    link.inject.push_back(ack_message(ACK_NACK, stream, int'(first)));
    wait_core(4);
    push(request(OP_PUT, stream, 2));
    wait_engine_idle();
    wait_core(20);
    eg_hold = 0;
    wait_sent(stream, first + 2, 500);
    wait_core(4);
    link.inject.push_back(ack_message(ACK_ACK, stream, int'(first + 2)));
    link.inject.push_back(ack_message(ACK_NACK, stream, int'(first + 1)));
    wait_core(300);
    link.release_holds($realtime);
    drain(5000);
  endtask

  // Stream 2 has every packet acknowledged. A nack below its acknowledged
  // sequence is taken while its next packet commits, and the rewind's lookup
  // misses that packet. The packet must still leave, once and in order,
  // ahead of the stream's next one. Where a replay sends it, the replay's
  // first flit counts in the replay latency.
  task automatic rewind_beside_commit(int offset);
    int     stream;
    longint first;
    longint target[$];
    stream = 2;
    drain(3000);
    first = model.stream_state[stream].max_sent + 1;
    push(request(OP_PUT, stream, 1));
    while (current == null || current.stream != stream)
      @(posedge core_clk);
    while (current != null)
      @(posedge core_clk);
    wait_core(offset);
    latency_watch(stream);
    link.inject.push_back(ack_message(ACK_NACK, stream, int'(first - 3)));
    wait_core(22);
    push(request(OP_PUT, stream, 1));
    wait_sent(stream, first + 1, 300);
    target.push_back(first);
    check_nack_latencies($sformatf("nack %0d cycles after the request beside its commit", offset), target, 0);
  endtask

  // The nack of rewind_beside_commit at offset 0, whose lookup misses the
  // packet that commits beside it, with a message of another stream taken
  // delay cycles later: a nack of its one outstanding packet, or a restart
  // ack that is dropped because the stream does not wait for one. The
  // repeated rewind's first flit and the other stream's replay must each
  // meet the replay latency, and both streams' packets leave once and in
  // order. A message cannot share the first nack's cycle, so delay starts
  // at 1.
  task automatic repeat_beside_message(int stream, int other, bit restart, int delay);
    longint first;
    longint other_first;
    longint target[$];
    string  what;
    drain(3000);

    // other stream, one packet outstanding
    link.hold_ns[other] = 100000;
    other_first = model.stream_state[other].max_sent + 1;
    push(request(OP_PUT, other, 2, 1));
    wait_sent(other, other_first);
    wait_core(40);

    // nack beside the commit, then the other message
    first = model.stream_state[stream].max_sent + 1;
    push(request(OP_PUT, stream, 1));
    while (current == null || current.stream != stream)
      @(posedge core_clk);
    while (current != null)
      @(posedge core_clk);
    latency_watch(stream);
    link.inject.push_back(ack_message(ACK_NACK, stream, int'(first - 3)));
    wait_core(delay);
    if (restart)
      link.inject.push_back(ack_message(ACK_RESTART, other, model.restart_tag));
    else
      link.inject.push_back(ack_message(ACK_NACK, other, int'(other_first)));
    wait_core(22);
    push(request(OP_PUT, stream, 1));
    wait_sent(stream, first + 1, 300);
    target.push_back(first);
    what = $sformatf("stream %0d nack beside its commit, stream %0d %0s %0d cycles later", stream, other,
                     restart ? "restart ack" : "nack", delay);
    check_nack_latencies(what, target, 0);
    link.release_hold(other, $realtime);
  endtask

  // Stream 5 has one 2-beat packet outstanding, and stream 2 every packet
  // acknowledged up to q. A 1-beat put of stream 2 is accepted at core edge
  // t, a nack of stream 2 with sequence q - 1 is taken at t + delay, and a
  // nack of stream 5 two cycles later. Packet q + 1 leaves once and in
  // order, and each nack meets the replay latency.
  task automatic repeat_beside_nack(int delay);
    int         stream;
    int         other;
    longint     newest;
    longint     other_first;
    real        put_ns;
    rtb_request put;
    longint     target[$];
    string      what;
    stream = 2;
    other  = 5;
    drain(3000);

    // stream 5, one packet outstanding
    link.hold_ns[other] = 100000;
    other_first = model.stream_state[other].max_sent + 1;
    push(request(OP_PUT, other, 2));
    wait_sent(other, other_first);
    wait_core(40);

    // put at edge t, then the two nacks
    newest = model.stream_state[stream].max_sent;
    require(model.stream_state[stream].acked == newest && newest >= 2, "stream 2 acknowledged in full");
    @(posedge core_clk);
    put_ns = $realtime + 3 * core_period_ns;
    put    = request(OP_PUT, stream, 1);
    latency_watch(stream);
    accept_at(put, put_ns);
    link.send_at(ack_message(ACK_NACK, stream, int'(newest - 1)), put_ns + delay * core_period_ns);
    link.send_at(ack_message(ACK_NACK, other, int'(other_first)), put_ns + (delay + 2) * core_period_ns);
    wait_engine_idle();
    wait_sent(stream, newest + 1, 300);
    wait_core(40);
    what = $sformatf("stream %0d put at t, its nack at t + %0d, stream %0d nack at t + %0d", stream, delay, other, delay + 2);
    require(same_edge(put.first_ns, put_ns) && latency_nack_ns.size() == 1
            && same_edge(latency_nack_ns[0], put_ns + delay * core_period_ns), {what, ", at their edges"});
    target.push_back(newest + 1);
    check_nack_latencies(what, target, 0);
    link.release_hold(other, $realtime);
  endtask

  // Stream 3 has four 1-flit packets sent and none acknowledged. With
  // eg_ready held low, 48 flits of other streams fill the egress FIFO, and a
  // nack of the second packet is taken at core edge c. An ack of the fourth
  // is taken at c + ack_offset, and eg_ready rises rise_offset cycles after
  // it. The FIFO has no space from before the nack until then, so the
  // replay's first flit cannot be read within 2 cycles of the ack, and the
  // ack leaves the replay with nothing to send. A put of the stream accepted
  // 4 cycles after the ack must leave once and in order.
  task automatic nack_behind_full_fifo(int ack_offset, int rise_offset);
    int     stream;
    longint first;
    longint later;
    longint held_flits;
    real    nack_ns;
    real    ack_ns;
    int     later_count;
    string  what;
    string  order;
    stream = 3;
    drain(5000);
    link.hold_ns[stream] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    later = first + 4;
    for (int i = 0; i < 4; i++)
      push(request(OP_PUT, stream, 1, i == 0));
    wait_engine_idle();
    wait_sent(stream, first + 3);
    wait_core(40);

    // egress full of other streams' flits
    eg_hold = 1;
    wait_core(4);
    held_flits = egress_flits;
    for (int i = 0; i < 6; i++)
      push(request(OP_PUT, 4 + i % 3, 8));
    wait_engine_idle();
    wait_core(40);

    // nack at edge c, the ack, the put, then eg_ready
    @(posedge core_clk);
    nack_ns = $realtime + 3 * core_period_ns;
    ack_ns  = nack_ns + ack_offset * core_period_ns;
    watch_stream(stream);
    link.send_at(ack_message(ACK_NACK, stream, int'(first + 1)), nack_ns);
    link.send_at(ack_message(ACK_ACK, stream, int'(first + 3)), ack_ns);
    accept_at(request(OP_PUT, stream, 1), ack_ns + 4 * core_period_ns);
    while ($realtime < ack_ns + rise_offset * core_period_ns)
      @(posedge core_clk);
    what = $sformatf("stream %0d nack at c, ack at c + %0d, eg_ready high at c + %0d", stream, ack_offset,
                     ack_offset + rise_offset);
    require(egress_flits == held_flits, {what, ", with no flit taken while eg_ready is low"});
    eg_hold = 0;
    wait_engine_idle();
    wait_sent(stream, later, 400);
    wait_core(60);
    watched_stream = -1;
    require(same_edge(watched_taken_ns(ACK_NACK), nack_ns) && same_edge(watched_taken_ns(ACK_ACK), ack_ns),
            {what, ", at their edges"});

    // start flits after the nack
    order       = "";
    later_count = 0;
    foreach (watched_sequence[i]) begin
      longint sequence_number;
      sequence_number = first + longint'($signed(16'(watched_sequence[i] - 16'(first))));
      order = {order, $sformatf(" %0d", sequence_number)};
      if (sequence_number == later)
        later_count++;
      else
        bench_fail($sformatf("%s: packet %0d sent again, which the ack covered %0d cycles before egress had space", what,
                             sequence_number, rise_offset));
    end
    if (later_count != 1)
      bench_fail($sformatf("%s: packet %0d sent %0d times (start flits%s)", what, later, later_count, order));
    $display("%s: start flits%s", what, order);
    link.release_hold(stream, $realtime);
    drain(5000);
  endtask

  // Cases of +test=nack: a replay that an ack empties while the FIFO is full
  task automatic full_fifo_cases();
    int ack_offsets[5] = '{1, 2, 3, 5, 8};
    foreach (ack_offsets[i])
      for (int rise_offset = 10; rise_offset <= 30; rise_offset += 20)
        nack_behind_full_fifo(ack_offsets[i], rise_offset);
  endtask

  // Cases of +test=nack: a rewind repeated beside a message of another stream.
  // A nack taken one cycle after the put can rewind before the put's packet
  // is logged and then find nothing to send, so only one of the two delays
  // must replay that packet.
  task automatic repeat_beside_message_cases();
    int streams[3][2] = '{'{2, 5}, '{5, 0}, '{7, 3}};
    int measured;
    measured = latency_measured;
    for (int delay = 1; delay <= 2; delay++)
      repeat_beside_nack(delay);
    require(latency_measured > measured, "a replay of the packet of a put beside a nack");
    measured = latency_measured;
    foreach (streams[i])
      for (int restart = 0; restart < 2; restart++)
        for (int delay = 1; delay <= 4; delay++)
          repeat_beside_message(streams[i][0], streams[i][1], restart[0], delay);
    require(latency_measured >= measured + 24, "a replay of the packet that commits beside each first nack");
    drain(5000);
  endtask

  // Every stream is in replay when a link reset comes. Right after the
  // release each stream's last packet is acknowledged, highest stream first,
  // so most acks come before the stream's release rewind. Every stream must
  // then send its next packet at once.
  task automatic release_after_full_ack();
    longint first[STREAM_SLOTS];
    longint later[STREAM_SLOTS];
    drain(5000);
    for (int s = 0; s < model.streams; s++) begin
      link.hold_ns[s] = 100000;
      first[s] = model.stream_state[s].max_sent + 1;
    end
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < model.streams; s++)
        push(request(OP_PUT, s, 8, k == 0));
    wait_engine_idle();
    for (int s = 0; s < model.streams; s++)
      wait_sent(s, first[s] + 3);
    wait_core(40);
    for (int s = 0; s < model.streams; s++)
      link.inject.push_back(ack_message(ACK_NACK, s, int'(first[s])));
    wait_core(20);
    link_reset_pulse(10, 0.5 * link_period_ns);
    for (int s = model.streams - 1; s >= 0; s--)
      link.inject.push_back(ack_message(ACK_ACK, s, int'(first[s] + 3)));
    wait_core(200);
    for (int s = 0; s < model.streams; s++) begin
      later[s] = first[s] + 4;
      push(request(OP_PUT, s, 2));
    end
    wait_engine_idle();
    for (int s = 0; s < model.streams; s++)
      wait_sent(s, later[s], 300);
    link.release_holds($realtime);
    drain(5000);
  endtask

  // Cases of +test=long_replay: the replay ended by its acknowledgement
  task automatic replay_end_on_ack_cases();
    replay_ended_by_ack(24, -1);
    replay_ended_by_ack(4, 11);
    replay_ended_by_ack(4, 0);
    for (int offset = 0; offset < 40; offset++)
      ack_end_beside_lone_read(offset, 60);
    ack_end_beside_commit(14, 14);
    for (int ack_offset = 12; ack_offset <= 16; ack_offset++)
      for (int put_offset = ack_offset - 2; put_offset <= ack_offset + 2; put_offset++)
        if (ack_offset != 14 || put_offset != 14)
          ack_end_beside_commit(ack_offset, put_offset);
  endtask

  // Cases of +test=nack: rewinds that find nothing or miss a commit
  task automatic rewind_miss_cases();
    int measured;
    rewind_finds_nothing();
    measured = latency_measured;
    for (int offset = 0; offset < 6; offset++)
      rewind_beside_commit(offset);
    require(latency_measured > measured, "a replay of the packet that commits beside the nack");
  endtask

  // Cases of +test=link_reset: replays acknowledged around a link reset
  task automatic link_reset_end_cases();
    release_after_full_ack();
    link_reset_after_replay_ack();
  endtask

  // Cases of +test=core_reset: restart packets resent by release rewinds
  task automatic restart_rewind_cases();
    int delays[6]  = '{9, 13, 17, 21, 26, 30};
    int lengths[6] = '{5, 7, 9, 11, 12, 6};
    foreach (delays[i])
      restart_rewind_at_link_reset(delays[i], lengths[i]);
  endtask

  // Cases of +test=core_reset: a restart ack beside its stream's first commit
  task automatic restart_ack_commit_cases();
    for (int offset = -8; offset <= 4; offset++)
      restart_ack_beside_commit(offset);
  endtask

  // One of the cases above alone.
  task automatic run_replay_case();
    watchdog_cycles = 60000;
    model.expect_no_timeouts = 1;
    startup();
    link.latency_min_ns = 60;
    link.latency_max_ns = 120;
    case (test_name)
      "replay_end":       replay_end_cases();
      "freed_under_walk": begin
        freed_under_walk();
        freed_ahead_of_walk();
      end
      "ack_end":          replay_end_on_ack_cases();
      "rewind_miss":      rewind_miss_cases();
      "link_end":         link_reset_end_cases();
      "restart_end":      restart_rewind_cases();
      "full_fifo":        full_fifo_cases();
      "kept_load":        kept_load_ack_cases();
      "release_ack":      release_after_full_ack();
      "reset_after_ack":  link_reset_after_replay_ack();
      "finds_nothing":    rewind_finds_nothing();
      "beside_commit":    begin
        for (int offset = 0; offset < 6; offset++)
          rewind_beside_commit(offset);
      end
      "lone_read":        begin
        for (int offset = 0; offset < 40; offset++)
          ack_end_beside_lone_read(offset, 60);
      end
      "ack_commit":       ack_end_beside_commit(14, 14);
      "repeat_nack":      begin
        // stream 2 acknowledged in full up to packet 2 or later
        for (int i = 0; i < 2; i++)
          push(request(OP_PUT, 2, 1));
        drain(5000);
        for (int delay = 1; delay <= 2; delay++)
          repeat_beside_nack(delay);
      end
      "second_nack":      second_nack_latency();
      "nack_expiry":      begin
        model.expect_no_timeouts = 0;
        nack_beside_expiry();
      end
      "expiry":           begin
        model.expect_no_timeouts = 0;
        expiry_after_nack_cases();
      end
      "timeout_commit":   begin
        model.expect_no_timeouts = 0;
        timeout_beside_commit();
      end
      "combine_rates":    combine_rate_cases();
      default:            rewind_full_log();
    endcase
    finish_run();
  endtask

  // One destination goes silent: the stream fails and its space returns.
  task automatic run_silent();
    int     others[5] = '{1, 2, 3, 5, 6};
    int     timeouts;
    longint flits;
    watchdog_cycles = 40000;
    startup();
    config_write(REG_PRESCALE, 3);
    config_write(REG_TIMEOUT, 100);
    config_write(REG_RETRY_LIMIT, 3);
    link.latency_min_ns = 40;
    link.latency_max_ns = 90;
    stream_list(1, 6);
    traffic.round_robin   = 0;
    traffic.set_full_puts();
    traffic.weight_single = 2;
    traffic_on = 1;
    wait_core(1200);

    link.silent[4] = 1;
    model.stream_state[4].silent = 1;
    traffic.stream_list.delete();
    foreach (others[i])
      traffic.stream_list.push_back(others[i]);
    for (int i = 0; i < 4; i++)
      push(request(OP_PUT, 4, 1 + 2 * i));
    while (!model.stream_state[4].failed && core_cycle < 30000)
      wait_core(20);
    require(model.stream_state[4].failed, "silent stream failed");
    flits = egress_flits;
    wait_core(1500);
    if (egress_flits - flits < 1000)
      bench_fail($sformatf("other streams sent %0d flits in 1500 cycles after the failure", egress_flits - flits));

    // the failed stream stays disabled and drops requests
    traffic_on = 0;
    wait_engine_idle();
    config_write(REG_STREAM_ENABLE, -1);
    config_read(REG_STREAM_ENABLE, 4);
    config_read(REG_FAILED);
    push(request(OP_PUT, 4, 2));
    link.inject.push_back(ack_message(ACK_ACK, 4, 1));
    link.inject.push_back(ack_message(ACK_NACK, 4, 1));
    link.inject.push_back(ack_message(ACK_RESTART, 4, 0));
    drain();
    require(model.errors_seen[ERROR_DISABLED] >= 1, "request of a failed stream dropped");

    // every stream times out below RETRY_LIMIT while acks are lost, then recovers
    config_write(REG_TIMEOUT, 125);
    config_write(REG_PRESCALE, 7);
    timeouts = model.timeout_rewinds;
    stream_list(1, model.streams - 1);
    traffic.stream_list.delete(3);
    traffic.round_robin = 1;
    traffic_on = 1;
    wait_core(300);
    traffic_on = 0;
    link.lose_ack_per_mille = 1000;
    for (int s = 1; s < model.streams; s++)
      if (s != 4)
        push(request(OP_PUT, s, 1 + s % 4));
    wait_core(1300);
    link.lose_ack_per_mille = 0;
    link.acknowledge_all($realtime);
    drain();
    require(model.timeout_rewinds - timeouts >= 5, "timeouts on many streams");
    fail_at_idle(2);

    // every stream but the configuration stream fails
    config_write(REG_TIMEOUT, 30);
    config_write(REG_PRESCALE, 1);
    config_write(REG_RETRY_LIMIT, 11);
    wait_engine_idle();
    for (int s = 1; s < model.streams; s++)
      if (s != 4) begin
        link.silent[s] = 1;
        model.stream_state[s].silent = 1;
        push(request(OP_PUT, s, 1 + s % 8));
      end
    for (int i = 0; i < 400; i++)
      if (model.failed_mask != (model.stream_mask() & ~1))
        wait_core(20);
    if (model.failed_mask != (model.stream_mask() & ~1))
      bench_fail($sformatf("streams failed 0x%0h, expected 0x%0h", model.failed_mask, model.stream_mask() & ~1));
    config_read(REG_FAILED);
    drain();
    finish_run();
  endtask

  // Register map, dropped requests and acks, disables, window and timer
  // changes, and reads every microsecond.
  task automatic run_registers();
    int values[8] = '{32'hfffffff1, 32'h1234, 32'h1ff, 32'h12345, 32'h1f, 32'hffff, 32'h5, 32'hffff};
    watchdog_cycles = 60000;
    model.expect_no_timeouts = 1;
    startup();
    link.latency_min_ns = 60;
    link.latency_max_ns = 150;

    // every address, then writes of all bits
    for (int address = 0; address < 10; address++)
      config_read(address);
    config_read(15);
    config_read(16, 31);
    config_read(255, 9);
    wait_reads();
    for (int address = 0; address < 8; address++) begin
      config_write(address, values[address]);
      config_read(address);
    end
    config_write(8, 7);
    config_write(130, 7);
    for (int address = 0; address < 9; address++)
      config_read(address);
    config_write(REG_STREAM_ENABLE, -1);
    config_write(REG_WINDOW, 8);
    config_write(REG_PRESCALE, 63);
    config_write(REG_TIMEOUT, 64);
    config_write(REG_RETRY_LIMIT, 4);
    wait_reads();

    // dropped and ignored acks
    for (int i = 0; i < 12; i++)
      push(request(OP_PUT, 1, 1));
    drain(3000);
    link.inject.push_back(ack_message(ACK_RESERVED, 1, 3));
    link.inject.push_back(ack_message(ACK_ACK, 31, 3));
    link.inject.push_back(ack_message(ACK_ACK, model.streams, 3));
    link.inject.push_back(ack_message(ACK_ACK, 1, int'(model.stream_state[1].max_sent + 9000)));
    link.inject.push_back(ack_message(ACK_NACK, 1, int'(model.stream_state[1].max_sent + 9000)));
    link.inject.push_back(ack_message(ACK_RESTART, 1, 0));
    link.inject.push_back(ack_message(ACK_RESTART, 2, 5));
    link.inject.push_back(ack_message(ACK_ACK, 1, int'(model.stream_state[1].acked - 4)));
    link.inject.push_back(ack_message(ACK_ACK, 1, int'(model.stream_state[1].acked)));
    wait_core(40);
    config_read(REG_DROPPED_ACKS);
    wait_reads();
    config_write(REG_DROPPED_ACKS, 5);
    config_read(REG_DROPPED_ACKS);
    wait_reads();

    // dropped, cut and ignored requests
    push(request(3, 2, 1));
    push(request(6, 2, 2));
    push(request(7, 2, 1));
    push(request(OP_PUT, model.streams, 2));
    push(request(OP_PUT, 31, 1));
    push(request(OP_PUT, 2, 10));
    push(request(OP_GET, 2, 12));
    push(request(OP_ATOMIC, 2, 17));
    config_write(REG_STREAM_ENABLE, ~(1 << 5));
    push(request(OP_PUT, 5, 3));
    push(small_put(5, 9));
    config_read(REG_STREAM_ENABLE, 5);
    config_write(REG_STREAM_ENABLE, -1);
    begin
      rtb_request long_read;
      long_read = rtb_traffic::config_request(OP_CONFIG_READ, REG_WINDOW, 0, traffic.config_stream);
      long_read.beats.push_back(random.data());
      long_read.beats.push_back(random.data());
      push(long_read);
    end
    drain(5000);
    require(model.errors_seen[ERROR_OPCODE] == 3 && model.errors_seen[ERROR_STREAM] == 2
            && model.errors_seen[ERROR_LENGTH] == 3 && model.errors_seen[ERROR_DISABLED] == 2, "every error code");

    // small ordered puts form packets of their own
    config_write(REG_WINDOW, 60);
    for (int i = 0; i < 6; i++) begin
      rtb_request value;
      value = small_put(7, 12);
      value.ordered = i % 2 == 1;
      push(value);
    end
    drain(5000);

    // disabling a stream closes its open slot
    push(small_put(6, 11));
    push(small_put(6, 11));
    config_write(REG_STREAM_ENABLE, ~(1 << 6));
    push(small_put(6, 11));
    config_write(REG_STREAM_ENABLE, -1);
    push(small_put(6, 11));
    drain(5000);

    // an error, a read response and a credit message wait together
    cpl_hold = 1;
    config_read(REG_RETRY_LIMIT);
    while (!cpl_valid)
      @(posedge core_clk);
    push(request(6, 3, 2));
    config_read(REG_WINDOW);
    wait_engine_idle();
    wait_core(60);
    order_kinds.delete();
    order_capture = 4;
    cpl_hold = 0;
    wait_core(20);
    if (order_kinds.size() != 4 || order_kinds[1] != KIND_ERROR || order_kinds[2] != KIND_READ || order_kinds[3] != KIND_CREDIT)
      bench_fail($sformatf("completion words after a hold came as kinds %p, expected the held word, then 3, 2, 1", order_kinds));
    drain(5000);

    // a running timer keeps the PRESCALE and TIMEOUT of its restart
    model.expect_no_timeouts = 0;
    link.hold_ns[1] = 6000;
    for (int i = 0; i < 3; i++)
      push(request(OP_PUT, 1, 2));
    wait_engine_idle();
    wait_core(300);
    config_write(REG_TIMEOUT, 2000);
    config_write(REG_PRESCALE, 0);
    wait_core(4500);
    require(model.timeout_rewinds >= 1, "timeout of a timer started before the PRESCALE write");
    link.release_holds($realtime);
    drain(5000);
    config_write(REG_PRESCALE, 63);
    config_write(REG_TIMEOUT, 64);
    model.expect_no_timeouts = 1;

    // traffic with window, timer and enable changes and a read every microsecond
    reader_period = int'(1000.0 / core_period_ns);
    stream_list(1, 7);
    traffic.round_robin   = 0;
    traffic.set_full_puts();
    traffic.weight_long   = 3;
    traffic.weight_small  = 6;
    traffic.weight_get    = 1;
    traffic.weight_atomic = 1;
    traffic.small_burst   = 4;
    traffic.destinations  = 2;
    traffic.fence_percent = 5;
    gap_percent = 10;
    cpl_mode    = 1;
    cpl_percent = 60;
    traffic_on  = 1;
    for (int i = 0; i < 12; i++) begin
      wait_core(1300);
      case (i % 6)
        0: config_write(REG_WINDOW, random.range(0, 40));
        1: config_write(REG_STREAM_ENABLE, ~(1 << random.range(1, 7)));
        2: config_write(REG_STREAM_ENABLE, -1);
        3: begin
          config_write(REG_TIMEOUT, 900);
          config_write(REG_PRESCALE, 0);
        end
        4: config_write(REG_PRESCALE, 1);
        default: config_write(REG_WINDOW, 8);
      endcase
    end
    cpl_mode = 0;
    drain();
    idle_wake_registers();
    finish_run();
  endtask

  // Timeouts racing acks, back-to-back nacks, lost acks and backpressure.
  task automatic run_timeout();
    watchdog_cycles = 80000;
    startup();
    config_write(REG_RETRY_LIMIT, 0);
    config_write(REG_PRESCALE, 0);
    config_write(REG_TIMEOUT, 170);
    link.latency_min_ns     = 100;
    link.latency_max_ns     = 230;
    link.lose_ack_per_mille = 10;
    stream_list(0, 5);
    traffic.round_robin   = 0;
    traffic.set_full_puts();
    traffic.weight_long   = 3;
    traffic.weight_single = 2;
    traffic.weight_small  = 2;
    traffic.small_burst   = 3;
    eg_mode     = 1;
    eg_percent  = 80;
    cpl_mode    = 1;
    cpl_percent = 70;
    traffic_on  = 1;
    for (int i = 0; i < 24; i++) begin
      wait_core(500);
      case (i % 8)
        0, 4: begin
          int stream;
          stream = random.range(0, 5);
          if (model.stream_state[stream].acked + 1 <= model.stream_state[stream].max_sent) begin
            link.inject.push_back(ack_message(ACK_NACK, stream, int'(model.stream_state[stream].acked + 1)));
            link.inject.push_back(ack_message(ACK_NACK, stream, int'(model.stream_state[stream].acked + 1)));
          end
        end
        1: config_write(REG_TIMEOUT, 400);
        2: config_write(REG_PRESCALE, 1);
        3: config_write(REG_STREAM_ENABLE, ~(1 << random.range(1, 5)));
        5: config_write(REG_STREAM_ENABLE, -1);
        6: begin
          config_write(REG_PRESCALE, 0);
          config_write(REG_TIMEOUT, 150);
        end
        default: eg_mode = 3 - eg_mode;
      endcase
    end
    eg_mode  = 1;
    cpl_mode = 2;
    link.lose_ack_per_mille = 0;
    config_write(REG_TIMEOUT, 600);
    drain();
    require(model.timeout_rewinds >= 10, "timeouts");

    // acks at the acknowledged sequence do not restart the timer, so the
    // timeout still comes in time
    eg_mode  = 0;
    cpl_mode = 0;
    for (int s = 1; s <= 5; s++) begin
      int  replays;
      real start_ns;
      link.hold_ns[s] = 100000;
      push(request(OP_PUT, s, 2));
      wait_engine_idle();
      wait_core(30);
      replays  = model.timeout_rewinds;
      start_ns = $realtime;
      while (model.timeout_rewinds == replays && $realtime < start_ns + 800 * core_period_ns) begin
        link.inject.push_back(ack_message(ACK_ACK, s, int'(model.stream_state[s].acked)));
        wait_core(40);
      end
      if (model.timeout_rewinds == replays)
        bench_fail($sformatf("stream %0d did not time out in 800 cycles with TIMEOUT 600 and acks that do not advance", s));
      link.release_hold(s, $realtime);
      drain(5000);
    end

    // four packets outstanding with every ack lost still time out and are
    // replayed in full
    begin
      int     stream;
      int     replays;
      longint first;
      longint last;
      real    start_ns;
      stream = model.streams - 1;
      push(request(OP_PUT, stream, 1, 1));
      drain(5000);
      first  = model.stream_state[stream].acked;
      link.hold_ns[stream] = 100000;
      for (int put = 0; put < 8 && model.stream_state[stream].max_sent - first < 4; put++) begin
        push(request(OP_PUT, stream, 1, 1));
        wait_engine_idle();
        wait_core(30);
      end
      last = model.stream_state[stream].max_sent;
      require(last - model.stream_state[stream].acked == 4, "exactly four packets outstanding before the quiet link");
      replays  = model.timeout_rewinds;
      start_ns = $realtime;
      while ((model.timeout_rewinds == replays || model.stream_state[stream].replay_reached < last)
             && $realtime < start_ns + 800 * core_period_ns)
        @(posedge core_clk);
      if (model.timeout_rewinds == replays)
        bench_fail($sformatf("stream %0d with four packets outstanding did not time out in 800 cycles with TIMEOUT 600", stream));
      else if (model.stream_state[stream].replay_reached < last)
        bench_fail($sformatf("stream %0d timeout replay reached packet %0d of %0d in 800 cycles", stream,
                             model.stream_state[stream].replay_reached, last));
      link.release_hold(stream, $realtime);
      drain(5000);
    end
    idle_wake_timeout();
    timer_restart_after_write();
    nack_beside_expiry();
    timeout_beside_commit();
    expiry_after_nack_cases();
    finish_run();
  endtask

  // An ack that advances a stream, registered two cycles after a TIMEOUT
  // write, restarts its timer on the new value, and the timeout keeps it.
  task automatic timer_restart_after_write();
    int     stream;
    int     replays;
    longint first;
    longint limit;
    real    cycles;
    stream   = 4;
    eg_mode  = 0;
    cpl_mode = 0;
    drain(5000);
    link.hold_ns[stream] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    push(request(OP_PUT, stream, 1, 1));
    push(request(OP_PUT, stream, 1, 1));
    wait_sent(stream, first + 1);
    wait_core(20);

    // The ack is offered at the edge after the write beat is taken, so the
    // block registers it two cycles after the beat.
    replays              = model.timeout_rewinds;
    limit                = 150 * longint'(model.prescale + 1);
    link.follow_message  = ack_message(ACK_ACK, stream, int'(first));
    link.follow_delay_ns = 0.5 * core_period_ns;
    link.follow_sent_ns  = 0;
    link.follow_armed    = 1;
    config_write(REG_TIMEOUT, 150);
    watch_word(model.stream_state[stream].packets[first + 1].flits[0], '1, stream, 1);
    end_watch("timer restart after a TIMEOUT write", 3 * int'(limit) + 200);
    cycles = (watch_rise_ns - link.follow_sent_ns) / core_period_ns - 1;
    $display("timer restart after a TIMEOUT write: replay at the port %0.1f core cycles after the ack, TIMEOUT x (PRESCALE + 1) = %0d",
             cycles, limit);
    if (link.follow_sent_ns == 0 || link.follow_armed || link.follow_pending)
      bench_fail("timer restart after a TIMEOUT write: the ack was not offered after the write");
    else if (model.timeout_rewinds != replays + 1)
      bench_fail($sformatf("timer restart after a TIMEOUT write: %0d timeout replays, expected 1", model.timeout_rewinds - replays));
    else if (cycles < limit || cycles > limit + 30)
      bench_fail($sformatf("timer restart after a TIMEOUT write: replay %0.1f core cycles after the ack, expected %0d to %0d",
                           cycles, limit, limit + 30));

    // TIMEOUT back above the ack round trip for the rest of the run
    config_write(REG_TIMEOUT, 400);
    link.release_hold(stream, $realtime);
    drain(5000);
  endtask

  // ==========================================================================
  // Replay latency of each nack when a second rewind follows
  // ==========================================================================

  // Nacks taken and replay start flits at the port, for one watched stream
  int          latency_stream = -1;
  real         latency_nack_ns[$];
  real         latency_start_ns[$];
  logic [15:0] latency_start_sequence[$];
  real         latency_previous_ns = 0;
  bit          latency_waiting     = 0;
  real         latency_appear_ns   = 0;

  always @(posedge core_clk)
    if (latency_stream >= 0 && ack_valid && ack_ready && ack_data[63:62] == ACK_NACK && int'(ack_data[52:48]) == latency_stream)
      latency_nack_ns.push_back($realtime);

  always @(posedge link_clk) begin
    if (eg_valid && !latency_waiting)
      latency_appear_ns = latency_previous_ns;
    latency_waiting     = eg_valid && !eg_ready;
    latency_previous_ns = $realtime;
    if (latency_stream >= 0 && eg_valid && eg_ready && link_rst_n && core_rst_n && eg_sop && eg_replay
        && int'(eg_stream) == latency_stream) begin
      latency_start_ns.push_back(latency_appear_ns);
      latency_start_sequence.push_back(eg_data[63:48]);
    end
  end

  task automatic latency_watch(int stream);
    latency_nack_ns.delete();
    latency_start_ns.delete();
    latency_start_sequence.delete();
    latency_stream = stream;
  endtask

  // Each nack reaches the first replay start flit at its target that enters
  // the FIFO after the nack was taken, within the replay latency. Measured at
  // the port less the FIFO latency, as the reference model does. Unless a
  // replay is required, a nack that no replay start follows is passed over.
  task automatic check_nack_latencies(string what, longint target[$], bit required = 1);
    string text;
    text           = "";
    latency_stream = -1;
    if (latency_nack_ns.size() != target.size()) begin
      bench_fail($sformatf("%s: %0d nacks taken, %0d sent", what, latency_nack_ns.size(), target.size()));
      return;
    end
    foreach (latency_nack_ns[k]) begin
      int latency;
      bit found;
      found = 0;
      foreach (latency_start_ns[j]) begin
        latency = int'($ceil((latency_start_ns[j] - latency_nack_ns[k]) / core_period_ns - 0.001)) - FIFO_LATENCY;
        if (!found && latency >= 1 && latency_start_sequence[j] == 16'(target[k])) begin
          found = 1;
          break;
        end
      end
      if (!found && !required) begin
        text = {text, " none"};
        continue;
      end
      if (!found) begin
        bench_fail($sformatf("%s: nack %0d at %0.3f ns has no replay start at packet %0d", what, k + 1, latency_nack_ns[k],
                             target[k]));
        continue;
      end
      text = {text, $sformatf(" %0d", latency)};
      latency_measured++;
      model.latency_samples++;
      model.last_latency = latency;
      if (latency > model.worst_latency)
        model.worst_latency = latency;
      if (latency > REPLAY_LATENCY)
        bench_fail($sformatf("%s: nack %0d replay latency %0d core cycles at packet %0d, limit %0d", what, k + 1, latency,
                             target[k], REPLAY_LATENCY));
    end
    $display("%s: replay latency of each nack%s core cycles, %0d replay starts", what, text, latency_start_ns.size());
  endtask

  // Two nacks of stream 2 d = 1 to 8 cycles apart, at packets 2 and 3 of
  // four 4-flit packets. With one fence the second rewind restarts the first
  // one's epoch, and with a fence on packet 3 as well it starts the next.
  task automatic second_nack_latency();
    int stream;
    stream = 2;
    for (int fences = 1; fences <= 2; fences++)
      for (int d = 1; d <= 8; d++) begin
        longint base;
        longint target[$];
        string  what;
        drain(3000);
        link.hold_ns[stream] = 100000;
        base = model.stream_state[stream].max_sent + 1;
        for (int i = 0; i < 4; i++)
          push(request(OP_PUT, stream, 4, i == 0 || (fences == 2 && i == 2)));
        wait_sent(stream, base + 3);
        wait_core(60);
        latency_watch(stream);
        link.inject.push_back(ack_message(ACK_NACK, stream, int'(base + 1)));
        wait_core(d);
        link.inject.push_back(ack_message(ACK_NACK, stream, int'(base + 2)));
        wait_core(80);
        target.push_back(base);
        target.push_back(fences == 2 ? base + 2 : base);
        what = $sformatf("nacks %0d cycles apart, %0s epoch", d, fences == 2 ? "next" : "same");
        check_nack_latencies(what, target);
        link.release_hold(stream, $realtime);
      end
    drain(5000);
  endtask

  // A nack of stream 1's one outstanding packet, taken from about 12 cycles
  // before its timer expires to just after (TIMEOUT 100, PRESCALE 2,
  // RETRY_LIMIT 0).
  task automatic nack_beside_expiry();
    int stream;
    int close;
    stream = 1;
    close  = 0;
    eg_mode  = 0;
    cpl_mode = 0;
    link.latency_min_ns = 20;
    link.latency_max_ns = 40;
    config_write(REG_RETRY_LIMIT, 0);
    config_write(REG_PRESCALE, 2);
    config_write(REG_TIMEOUT, 100);
    drain(5000);
    for (int offset = 294; offset <= 306; offset++) begin
      longint first;
      longint target[$];
      drain(3000);
      link.hold_ns[stream] = 100000;
      first = model.stream_state[stream].max_sent + 1;
      push(request(OP_PUT, stream, 2, 1));
      wait_sent(stream, first);
      latency_watch(stream);
      while ($realtime < last_accept_ns[stream] + offset * core_period_ns)
        @(posedge core_clk);
      link.inject.push_back(ack_message(ACK_NACK, stream, int'(first)));
      wait_core(80);
      target.push_back(first);
      check_nack_latencies($sformatf("nack %0d cycles after its packet", offset), target);
      if (latency_start_ns.size() >= 2)
        $display("nack %0d cycles after its packet: second replay start %0.1f cycles after the first", offset,
                 (latency_start_ns[1] - latency_start_ns[0]) / core_period_ns);
      // the timeout's rewind follows while the nack's first flit is in the read pipeline
      if (latency_start_ns.size() >= 2 && latency_start_ns[1] - latency_start_ns[0] < 5.5 * core_period_ns)
        close++;
      link.release_hold(stream, $realtime);
    end
    require(close > 0, "a timeout rewind within 5 cycles of a nack's");
    config_write(REG_PRESCALE, 0);
    config_write(REG_TIMEOUT, 400);
    link.latency_min_ns = 100;
    link.latency_max_ns = 230;
    drain(5000);
  endtask

  // Stream 2 has four 2-flit packets in one epoch, none acknowledged, with
  // PRESCALE 0, TIMEOUT 200 and RETRY_LIMIT 0. An ack of the first packet,
  // taken at core edge a, reloads the timer at a + 2, so it runs out at
  // a + 202. A nack of the second packet acknowledges nothing new and leaves
  // the timer running. It is taken at a + 202 - after. The nack meets the
  // replay latency, and the epoch's first packet starts at most once for
  // each rewind. A nack and a timeout in one cycle are one rewind, so with
  // after at 0 the packet starts once. The interface allows a second start
  // when the two are a cycle or more apart, so that is only counted.
  task automatic expiry_after_nack(int after, inout string counts);
    int     stream;
    int     starts;
    int     cycles;
    longint first;
    longint target[$];
    real    ack_ns;
    real    nack_ns;
    real    start_ns[$];
    string  what;
    stream = 2;
    what   = $sformatf("timer expiry %0d cycles after a nack that does not advance", after);
    drain(3000);
    link.hold_ns[stream] = 100000;
    first = model.stream_state[stream].max_sent + 1;
    for (int i = 0; i < 4; i++)
      push(request(OP_PUT, stream, 2, i == 0));
    wait_engine_idle();
    wait_sent(stream, first + 3);
    wait_core(20);

    // ack at edge a, nack before or after the expiry
    cycles = model.timeout * (model.prescale + 1) + 2 - after;
    @(posedge core_clk);
    ack_ns  = $realtime + 3 * core_period_ns;
    nack_ns = ack_ns + cycles * core_period_ns;
    latency_watch(stream);
    watch_stream(stream);
    link.send_at(ack_message(ACK_ACK, stream, int'(first)), ack_ns);
    link.send_at(ack_message(ACK_NACK, stream, int'(first + 1)), nack_ns);
    while ($realtime < nack_ns + 80 * core_period_ns)
      @(posedge core_clk);
    watched_stream = -1;
    require(same_edge(watched_taken_ns(ACK_ACK), ack_ns) && same_edge(watched_taken_ns(ACK_NACK), nack_ns),
            {what, ", at their edges"});
    target.push_back(first);
    check_nack_latencies(what, target);

    // starts of the epoch's first packet after the nack
    foreach (watched_sequence[i])
      if (watched_sequence[i] == 16'(first) && watched_replay[i] && watched_appear_ns[i] > nack_ns)
        start_ns.push_back(watched_appear_ns[i]);
    starts = start_ns.size();
    if (starts == 0 || starts > 2)
      bench_fail($sformatf("%s: the epoch's first packet %0d started %0d times, once for each rewind expected", what, first,
                           starts));
    else if (after == 0 && starts != 1)
      bench_fail($sformatf("%s: the epoch's first packet %0d started %0d times where the nack and the timeout are one rewind",
                           what, first, starts));
    if (starts == 2)
      $display("%s: the epoch's first packet %0d started twice, %0.0f core cycles apart", what, first,
               (start_ns[1] - start_ns[0]) / core_period_ns);
    else
      $display("%s: the epoch's first packet %0d started %0d times", what, first, starts);
    counts = {counts, $sformatf(" %0d:%0d", after, starts)};
    link.release_hold(stream, $realtime);
  endtask

  // Cases of +test=timeout: a timer that expires around a nack
  task automatic expiry_after_nack_cases();
    string counts;
    counts   = "";
    eg_mode  = 0;
    cpl_mode = 0;
    link.latency_min_ns = 20;
    link.latency_max_ns = 40;
    config_write(REG_RETRY_LIMIT, 0);
    config_write(REG_PRESCALE, 0);
    config_write(REG_TIMEOUT, 200);
    drain(5000);
    for (int after = -3; after <= 5; after++)
      expiry_after_nack(after, counts);
    $display("timer expiry after a nack, starts of the epoch's first packet by cycles after the nack:%s", counts);
    config_write(REG_TIMEOUT, 400);
    link.latency_min_ns = 100;
    link.latency_max_ns = 230;
    drain(5000);
  endtask

  // Start flits of one watched stream at the port
  int          start_stream = -1;
  longint      start_sequence[$];
  bit          start_replay[$];

  always @(posedge link_clk)
    if (start_stream >= 0 && eg_valid && eg_ready && link_rst_n && core_rst_n && eg_sop && int'(eg_stream) == start_stream) begin
      start_sequence.push_back(longint'(eg_data[63:48]));
      start_replay.push_back(eg_replay);
    end

  // Stream 1's timer expires while its one outstanding packet is acknowledged
  // and its next packet commits (PRESCALE 0, TIMEOUT 100, RETRY_LIMIT 0), over
  // a grid of ack and request times around the expiry. The timeout's lookup
  // can then miss the committing packet. The request comes at most one cycle
  // before the ack, too late for a first sending ahead of the timeout's
  // rewind, so the packet must leave exactly once and in order, within 40
  // core cycles of its request, long before the timer could expire again.
  task automatic timeout_beside_commit();
    int stream;
    int replayed;
    stream   = 1;
    replayed = 0;
    eg_mode  = 0;
    cpl_mode = 0;
    link.latency_min_ns = 20;
    link.latency_max_ns = 40;
    config_write(REG_RETRY_LIMIT, 0);
    config_write(REG_PRESCALE, 0);
    config_write(REG_TIMEOUT, 100);
    drain(5000);
    for (int ack_offset = 102; ack_offset <= 107; ack_offset++)
      for (int put_offset = -1; put_offset <= 2; put_offset++) begin
        longint first;
        real    base_ns;
        int     sendings;
        string  what;
        what = $sformatf("timeout beside a commit, ack %0d and request %0d cycles after the first request", ack_offset,
                         ack_offset + put_offset);
        drain(3000);
        link.hold_ns[stream] = 100000;
        first = model.stream_state[stream].max_sent + 1;
        push(request(OP_PUT, stream, 1, 1));
        wait_sent(stream, first);
        start_sequence.delete();
        start_replay.delete();
        start_stream = stream;
        base_ns = last_accept_ns[stream];
        for (int cycle = 0; cycle <= ack_offset + 2; cycle++) begin
          while ($realtime < base_ns + cycle * core_period_ns)
            @(posedge core_clk);
          if (cycle == ack_offset)
            link.inject.push_back(ack_message(ACK_ACK, stream, int'(first)));
          if (cycle == ack_offset + put_offset)
            push(request(OP_PUT, stream, 1));
        end
        wait_engine_idle();
        wait_sent(stream, first + 1, 40);
        link.inject.push_back(ack_message(ACK_ACK, stream, int'(first + 1)));
        wait_core(120);
        start_stream = -1;
        sendings = 0;
        foreach (start_sequence[i])
          if (start_sequence[i] == first + 1) begin
            sendings++;
            if (sendings == 1 && start_replay[i])
              replayed++;
          end
        if (sendings != 1)
          bench_fail($sformatf("%s: packet %0d left %0d times", what, first + 1, sendings));
        link.release_hold(stream, $realtime);
      end
    $display("timeout beside a commit: %0d of 24 packets first sent by the timeout's replay", replayed);
    require(replayed > 0, "a packet first sent by the replay of a timeout beside its commit");
    config_write(REG_PRESCALE, 0);
    config_write(REG_TIMEOUT, 400);
    link.latency_min_ns = 100;
    link.latency_max_ns = 230;
    drain(5000);
  endtask

  // Everything at once, from a seed.
  task automatic run_stress();
    watchdog_cycles = 80000;
    startup();
    config_write(REG_RETRY_LIMIT, 0);
    config_write(REG_PRESCALE, 7);
    config_write(REG_TIMEOUT, 150);
    link.latency_min_ns     = 50;
    link.latency_max_ns     = 200;
    link.corrupt_per_mille  = 12;
    link.lose_ack_per_mille = 5;
    stream_list(0, model.streams - 1);
    traffic.round_robin          = 0;
    traffic.set_full_puts();
    traffic.weight_full          = 2;
    traffic.weight_long          = 4;
    traffic.weight_single        = 3;
    traffic.weight_small         = 8;
    traffic.weight_get           = 1;
    traffic.weight_atomic        = 1;
    traffic.weight_ordered       = 1;
    traffic.weight_config_read   = 1;
    traffic.weight_bad_opcode    = 1;
    traffic.weight_too_long      = 1;
    traffic.weight_small_ignored = 1;
    traffic.fence_percent        = 10;
    traffic.small_burst          = 4;
    traffic.destinations         = 3;
    gap_percent      = 5;
    beat_gap_percent = 5;
    eg_mode     = 1;
    eg_percent  = 85;
    cpl_mode    = 1;
    cpl_percent = 80;
    traffic_on  = 1;
    for (int i = 0; i < 14; i++) begin
      wait_core(1000);
      case (i)
        3:  config_write(REG_WINDOW, random.range(0, 30));
        5:  if (seed % 2 == 1) link_reset_pulse(5, 0.2 * link_period_ns);
        6:  eg_mode = 2;
        7:  config_write(REG_WINDOW, 0);
        8:  begin
          eg_mode = 1;
          if (seed % 2 == 0) begin
            traffic_on = 0;
            core_reset_pulse(4, 0.5 * core_period_ns);
            while (!model.credits_loaded)
              @(posedge core_clk);
            config_write(REG_RETRY_LIMIT, 0);
            config_write(REG_PRESCALE, 7);
            config_write(REG_TIMEOUT, 150);
            traffic_on = 1;
          end
        end
        10: config_write(REG_WINDOW, 12);
        default: ;
      endcase
    end
    link.corrupt_per_mille  = 0;
    link.lose_ack_per_mille = 0;
    drain();
    finish_run();
  endtask

  // debugging aid: judge unexpected replays by the timeout rules
  always @(posedge core_clk)
    if ($test$plusargs("allow_timeouts"))
      model.expect_no_timeouts = 0;

  initial begin
    #0.1;
    $display("run %s seed %0d: core_clk %0.3f ns, link_clk %0.3f ns", test_name, seed, core_period_ns, link_period_ns);
    case (test_name)
      "workload":     run_workload();
      "four_streams": run_four_streams();
      "combine":      run_combine();
      "core_reset":   run_core_reset();
      "link_reset":   run_link_reset();
      "nack":         run_nack();
      "long_replay":  run_long_replay();
      "silent":       run_silent();
      "registers":    run_registers();
      "timeout":      run_timeout();
      "stress":       run_stress();
      "replay_end", "freed_under_walk", "rewind_full_log", "ack_end", "rewind_miss", "link_end", "restart_end", "full_fifo",
      "kept_load", "release_ack", "reset_after_ack", "finds_nothing", "beside_commit", "lone_read", "ack_commit", "repeat_nack",
      "second_nack", "nack_expiry", "expiry", "timeout_commit", "combine_rates":
                      run_replay_case();
      default: begin
        bench_fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
