// ============================================================================
// bench_rates.sv : ingress rates beside replays and nack storms
// ============================================================================

  // Included at the end of a bench copy by scripts/bench_streams.sh. The
  // probes of the combiner are read through the hierarchy and drive nothing.

  int     rate_stream       = 3;
  int     rate_spacing      = 0;
  string  rate_case         = "replay";
  bit     rate_feed         = 0;
  bit     rate_mixed        = 0;
  bit     rate_quiet        = 0;
  int     rate_next_stream  = 0;
  int     rate_beat_stream  = 0;
  longint rate_nack_next    = 0;
  longint rate_nack_end     = -1;
  longint rate_nacks        = 0;

  // counters
  longint rate_stream_beats[STREAM_SLOTS];
  longint rate_replay_stream_flits[STREAM_SLOTS];
  longint rate_offer_gaps   = 0;
  longint rate_stage_stalls = 0;
  longint rate_parked       = 0;
  longint rate_holds        = 0;
  longint rate_queue_full   = 0;
  longint rate_two_heads    = 0;

  initial
    foreach (rate_stream_beats[s]) begin
      rate_stream_beats[s]        = 0;
      rate_replay_stream_flits[s] = 0;
    end

  // Ingress beats by stream, from the ports
  always @(posedge core_clk) begin
    int stream;
    stream = in_sop ? int'(in_attr[19:15]) : rate_beat_stream;
    if (in_valid && in_ready && core_rst_n) begin
      rate_beat_stream = stream;
      rate_stream_beats[stream]++;
    end
    if (core_rst_n && in_ready && !in_valid)
      rate_offer_gaps++;
  end

  // Combiner probes
  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_combiner.stage_valid && !dut.u_combiner.stage_done)
      rate_stage_stalls++;
    if (core_rst_n && dut.u_combiner.parked != '0)
      rate_parked++;
    if (core_rst_n && dut.u_combiner.commit_hold[rate_stream])
      rate_holds++;
    if (core_rst_n && dut.u_combiner.queue_almost_full)
      rate_queue_full++;
    if (core_rst_n && dut.u_combiner.wait_valid && dut.u_combiner.head_pending)
      rate_two_heads++;
  end

  always @(posedge link_clk)
    if (eg_valid && eg_ready && link_rst_n && core_rst_n && eg_replay)
      rate_replay_stream_flits[eg_stream]++;

  // 8-beat puts, or puts of 1 to 8 beats, on every stream in turn. A quiet
  // rate stream is left out.
  always @(posedge core_clk)
    if (rate_feed)
      while (engine_queue.size() < 4) begin
        rtb_request value;
        if (rate_quiet && rate_next_stream == rate_stream)
          rate_next_stream = (rate_next_stream + 1) % model.streams;
        value = request(OP_PUT, rate_next_stream, rate_mixed ? random.range(1, 8) : 8);
        value.from_traffic = 1;
        engine_queue.push_back(value);
        rate_next_stream = (rate_next_stream + 1) % model.streams;
      end

  // Nacks of the rate stream every rate_spacing cycles. A nack names the
  // stream's first unacknowledged packet once that packet has left, and
  // otherwise its acknowledged sequence, so that it never covers a packet
  // that has not left and never lies beyond the last assigned sequence.
  always @(posedge core_clk)
    if (rate_spacing > 0 && core_cycle >= rate_nack_next && core_cycle < rate_nack_end && core_rst_n) begin
      rtb_stream_state st;
      longint          sequence_number;
      st = model.stream_state[rate_stream];
      sequence_number = st.max_sent > st.acked ? st.acked + 1 : st.acked;
      if (sequence_number >= 1) begin
        link.inject.push_back(ack_message(ACK_NACK, rate_stream, int'(sequence_number)));
        rate_nacks++;
      end
      rate_nack_next = core_cycle + rate_spacing;
    end

  // ==========================================================================
  // Rate window
  // ==========================================================================

  task automatic rate_window(string name, longint cycles);
    longint beats_start;
    longint stream_start;
    longint flits_start;
    longint replay_start;
    longint stream_flits_start;
    longint stream_replay_start;
    longint low_start;
    longint gaps_start;
    longint stalls_start;
    longint parked_start;
    longint holds_start;
    longint nacks_start;
    longint queue_start;
    longint heads_start;
    longint credits_start;
    longint credits_least;
    longint segment_beats;
    longint segment_flits;
    real    all_rate;
    real    stream_rate;
    real    other_rate;
    real    egress_rate;
    real    replay_rate;
    string  segments;

    beats_start         = ingress_beats;
    stream_start        = rate_stream_beats[rate_stream];
    flits_start         = egress_flits;
    replay_start        = egress_replay_flits;
    stream_flits_start  = egress_stream_flits[rate_stream];
    stream_replay_start = rate_replay_stream_flits[rate_stream];
    low_start           = in_ready_low_cycles;
    gaps_start          = rate_offer_gaps;
    stalls_start        = rate_stage_stalls;
    parked_start        = rate_parked;
    holds_start         = rate_holds;
    nacks_start         = rate_nacks;
    queue_start         = rate_queue_full;
    heads_start         = rate_two_heads;
    credits_start       = model.engine_flits;
    credits_least       = model.engine_flits;

    // rates by segment of 1,000 cycles
    segments = "";
    for (longint done = 0; done < cycles; done += 1000) begin
      segment_beats = ingress_beats;
      segment_flits = egress_flits;
      for (int i = 0; i < 1000 && done + i < cycles; i++) begin
        @(posedge core_clk);
        if (model.engine_flits < credits_least)
          credits_least = model.engine_flits;
      end
      segments = {segments, $sformatf(" %0.3f/%0.3f", real'(ingress_beats - segment_beats) / 1000.0,
                                      real'(egress_flits - segment_flits) / 1000.0)};
    end

    all_rate    = real'(ingress_beats - beats_start) / real'(cycles);
    stream_rate = real'(rate_stream_beats[rate_stream] - stream_start) / real'(cycles);
    other_rate  = all_rate - stream_rate;
    egress_rate = real'(egress_flits - flits_start) / real'(cycles);
    replay_rate = real'(egress_replay_flits - replay_start) / real'(cycles);
    $display("RATE %s spacing %0d stream %0d streams %0d cycles %0d", name, rate_spacing, rate_stream, model.streams, cycles);
    $display("RATE   ingress all %0.4f stream %0.4f others %0.4f beats per core cycle", all_rate, stream_rate, other_rate);
    $display("RATE   egress %0.4f flits per core cycle, new %0.4f, replay %0.4f, stream %0d %0.4f of which replay %0.4f",
             egress_rate, egress_rate - replay_rate, replay_rate, rate_stream,
             real'(egress_stream_flits[rate_stream] - stream_flits_start) / real'(cycles),
             real'(rate_replay_stream_flits[rate_stream] - stream_replay_start) / real'(cycles));
    $display("RATE   in_ready low %0d cycles, in_valid low with in_ready high %0d cycles, engine flit credits %0d at the start, least %0d",
             in_ready_low_cycles - low_start, rate_offer_gaps - gaps_start, credits_start, credits_least);
    $display("RATE   probes: input stage held %0d cycles, beat parked %0d cycles, stream %0d commit hold %0d cycles, nacks %0d",
             rate_stage_stalls - stalls_start, rate_parked - parked_start, rate_stream, rate_holds - holds_start,
             rate_nacks - nacks_start);
    $display("RATE   probes: new-record queue at 13 or more %0d cycles, two head flits pending %0d cycles",
             rate_queue_full - queue_start, rate_two_heads - heads_start);
    $display("RATE   segments of 1000 cycles, ingress/egress:%s", segments);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // The rate stream's acks are held back 300 ns, so that it keeps a few
  // packets unacknowledged and its epochs span several of its packets, and
  // a nack every rate_spacing cycles replays it from its epoch's start
  // while every stream sends puts.
  task automatic rate_replay_case();
    link.hold_ns[rate_stream] = 300;
    rate_feed      = 1;
    rate_nack_next = core_cycle + 100;
    rate_nack_end  = core_cycle + 100 + 600 + 4000;
    wait_core(700);
    rate_window("replay", 4000);
    rate_feed     = 0;
    rate_nack_end = -1;
    link.release_hold(rate_stream, $realtime);
  endtask

  // A storm of nacks on the rate stream for 4,000 cycles, then 2,000 cycles
  // of the same traffic without it.
  task automatic rate_storm_case();
    if (rate_quiet) begin
      push(request(OP_PUT, rate_stream, 1));
      wait_engine_idle();
      wait_core(100);
    end
    rate_feed = 1;
    wait_core(600);
    rate_nack_next = core_cycle;
    rate_nack_end  = core_cycle + 4000;
    rate_window("storm", 4000);
    rate_nack_end = -1;
    rate_window("after_storm", 2000);
    rate_feed = 0;
  endtask

  // The same traffic with no nack, as the reference
  task automatic rate_plain_case();
    rate_feed = 1;
    wait_core(600);
    rate_window("plain", 4000);
    rate_feed = 0;
  endtask

  task automatic run_rates();
    watchdog_cycles = 80000;
    model.expect_no_timeouts = 1;
    model.latency_valid      = link_period_ns == core_period_ns;
    void'($value$plusargs("rate_case=%s", rate_case));
    void'($value$plusargs("rate_spacing=%d", rate_spacing));
    void'($value$plusargs("rate_stream=%d", rate_stream));
    rate_mixed = $test$plusargs("rate_mixed");
    rate_quiet = $test$plusargs("rate_quiet");

    // A diagnostic switch for the storm of every cycle, whose held commits
    // break the bench's bound on when an accepted request is assigned. It
    // turns off the replay latency checks, so such a run is no pass.
    if ($test$plusargs("rate_no_latency"))
      model.latency_valid = 0;
    startup();
    link.latency_min_ns = 16;
    link.latency_max_ns = 36;
    link.coalesce_ns    = 4;

    // Timers at 64,000 cycles, so that no stream times out while a storm
    // holds its acks back
    config_write(REG_TIMEOUT, 1000);
    wait_engine_idle();
    wait_core(20);

    case (rate_case)
      "replay": rate_replay_case();
      "storm":  rate_storm_case();
      "plain":  rate_plain_case();
      default:  bench_fail($sformatf("unknown rate case %s", rate_case));
    endcase
    drain();
    finish_run();
  endtask
