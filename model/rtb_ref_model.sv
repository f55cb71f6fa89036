// ============================================================================
// rtb_ref_model.sv : reference model and scoreboard of cholet_rtb
// ============================================================================

package rtb_ref_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int LOG_FLITS         = 2048;
  localparam int LOG_RECORDS       = 1024;
  localparam int STREAM_SLOTS      = 32;
  localparam int EPOCH_LIMIT       = 8;
  localparam int EPOCH_PACKETS     = 128;
  localparam int EPOCH_FLIT_SPAN   = 512;
  localparam int EPOCH_RECORD_SPAN = 256;
  localparam int MAX_BEATS         = 8;
  localparam int FIFO_LATENCY      = 4;
  localparam int INGRESS_SLACK     = 3;
  localparam int REPLAY_LATENCY    = 10;
  localparam int ACK_READ_WINDOW   = 2;
  localparam int READ_TO_FIFO      = 5;

  // 16 FIFO entries and the egress output register
  localparam int FIFO_CAPACITY     = 17;

  localparam int OP_PUT          = 0;
  localparam int OP_GET          = 1;
  localparam int OP_ATOMIC       = 2;
  localparam int OP_RESTART      = 3;
  localparam int OP_CONFIG_WRITE = 4;
  localparam int OP_CONFIG_READ  = 5;

  localparam int KIND_CREDIT = 1;
  localparam int KIND_READ   = 2;
  localparam int KIND_ERROR  = 3;

  localparam int ERROR_DISABLED = 1;
  localparam int ERROR_FAILED   = 2;
  localparam int ERROR_OPCODE   = 3;
  localparam int ERROR_STREAM   = 4;
  localparam int ERROR_LENGTH   = 5;

  localparam int ACK_ACK      = 0;
  localparam int ACK_NACK     = 1;
  localparam int ACK_RESTART  = 2;
  localparam int ACK_RESERVED = 3;

  localparam int REG_STREAM_ENABLE = 0;
  localparam int REG_WINDOW        = 1;
  localparam int REG_PRESCALE      = 2;
  localparam int REG_TIMEOUT       = 3;
  localparam int REG_RETRY_LIMIT   = 4;
  localparam int REG_FAILED        = 5;
  localparam int REG_DROPPED_ACKS  = 6;
  localparam int REG_ID            = 7;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int failure_count = 0;

  function automatic void bench_fail(string reason);
    failure_count++;
    if (failure_count <= 10)
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
  endfunction

  function automatic logic [63:0] ack_message(int kind, int stream, int sequence_number);
    logic [63:0] message;
    message        = '0;
    message[63:62] = 2'(kind);
    message[52:48] = 5'(stream);
    message[15:0]  = 16'(sequence_number);
    return message;
  endfunction

  // ==========================================================================
  // Request as offered at ingress
  // ==========================================================================

  class rtb_request;
    int           opcode;
    int           destination;
    int           stream;
    bit           fence;
    bit           ordered;
    bit           small_flag;
    logic [255:0] beats[$];

    bit           from_traffic;

    // acceptance stamps
    int           serial;
    real          first_ns;
    real          last_ns;
    longint       first_cycle;
    longint       last_cycle;
    longint       stall_cycles;
    longint       global_beats;
    longint       global_requests;

    // model state at acceptance
    int           window;
    int           stream_index;
    int           disable_count;

    function logic [23:0] attr();
      logic [23:0] value;
      value        = '0;
      value[2:0]   = 3'(opcode);
      value[14:3]  = 12'(destination);
      value[19:15] = 5'(stream);
      value[20]    = fence;
      value[21]    = ordered;
      value[22]    = small_flag;
      return value;
    endfunction

    function bit small_put();
      return opcode == OP_PUT && small_flag && beats.size() == 1;
    endfunction

    function bit combinable();
      return small_put() && !ordered;
    endfunction

    // The logged part of a request, at most 8 beats, apart from the engine's own copy.
    function rtb_request logged();
      rtb_request value;
      value = new this;
      value.beats.delete();
      for (int i = 0; i < beats.size() && i < MAX_BEATS; i++)
        value.beats.push_back(beats[i]);
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Packet as seen at egress
  // ==========================================================================

  class rtb_packet;
    longint       sequence_number;
    int           epoch;
    int           length;
    bit           restart;
    int           tag;
    bit           fence;
    int           elements;
    int           opcode;
    logic [255:0] flits[$];
    bit           complete;
    bit           first_replay;
    real          first_ns;
  endclass

  class rtb_pending_rewind;
    int     cause;          // 0 nack, 1 link reset
    real    accept_ns;
    longint first_unacked;  // nack: exact
    longint acked_low;      // link reset: acknowledged sequence at the event
    longint sent_at_event;
    real    matched_ns;
    bit     optional;
    bit     cancellable;    // later acknowledgement covered every packet
    longint cancel_sent;
  endclass

  localparam int CAUSE_NACK = 0;
  localparam int CAUSE_LINK = 1;

  // ==========================================================================
  // Expected completions
  // ==========================================================================

  class rtb_expected_read;
    bit  learn;
    int  address;
    int  value;
    real accept_ns;
    int  clear_epoch;
    int  failed_must;
    int  failed_may;
  endclass

  class rtb_expected_error;
    int  code;
    int  stream;
    real ns;
  endclass

  // ==========================================================================
  // Per-stream state, reset by each core reset
  // ==========================================================================

  class rtb_stream_state;
    int        number;
    int        disables;

    // expected operations, in request order, not yet seen in a complete packet
    rtb_request ops[$];
    int        stream_index;

    // acknowledgement as applied by the block
    bit        waiting_restart;
    longint    acked;
    real       acked_ns[$];
    longint    acked_value[$];
    real       busy_since_ns;
    real       restart_ns[$];

    // egress
    rtb_packet packets[longint];
    longint    last_sequence;
    longint    max_sent;
    longint    max_complete;
    longint    executed;
    bit        in_packet;
    int        flit_index;
    bit        packet_replay;
    bit        previous_replay;
    bit        previous_restart;
    bit        cut_pending;
    bit        replay_void;
    bit        restart_seen;
    bit        data_seen;
    rtb_pending_rewind rewinds[$];
    rtb_pending_rewind recent[$];
    longint    deferred_sequence;
    int        deferred_epoch;
    longint    replay_goal;
    longint    replay_reached;
    real       full_ack_ns;

    // advances by ack or nack, and rewinds
    real       advance_ns[$];
    longint    advance_value[$];
    real       rewind_ns[$];
    real       rewind_end_ns[$];

    // current epoch
    int        epoch;
    longint    epoch_first;
    int        epoch_count;
    bit        epoch_first_normal;
    longint    epoch_base_flits;
    longint    epoch_base_records;
    real       epoch_reach_ns;
    longint    epoch_global_beats;
    longint    epoch_global_requests;

    // space in use that the bench can prove
    longint    unacked_flits;
    longint    unacked_records;

    // failure
    bit        silent;
    bit        failed;
    real       failed_ns;
    int        timeouts_seen;

    // coverage of the run
    int        most_open_epochs;
    int        rewind_fragments;
    int        replay_new_packets;

    function new(int number);
      this.number = number;
      clear();
    endfunction

    function void clear();
      ops.delete();
      disables           = 0;
      stream_index       = 0;
      waiting_restart    = 1;
      acked              = -1;
      acked_ns.delete();
      acked_value.delete();
      busy_since_ns      = $realtime;
      restart_ns.delete();
      restart_ns.push_back($realtime);
      packets.delete();
      last_sequence      = -1;
      max_sent           = -1;
      max_complete       = -1;
      executed           = 0;
      in_packet          = 0;
      flit_index         = 0;
      packet_replay      = 0;
      previous_replay    = 0;
      previous_restart   = 0;
      cut_pending        = 0;
      replay_void        = 0;
      restart_seen       = 0;
      data_seen          = 0;
      rewinds.delete();
      recent.delete();
      deferred_sequence  = -1;
      deferred_epoch     = 0;
      replay_goal        = -1;
      replay_reached     = -1;
      full_ack_ns        = -1;
      advance_ns.delete();
      advance_value.delete();
      rewind_ns.delete();
      rewind_end_ns.delete();
      epoch              = 0;
      epoch_first        = 0;
      epoch_count        = 0;
      epoch_first_normal = 0;
      epoch_base_flits   = 0;
      epoch_base_records = 0;
      epoch_reach_ns     = 0;
      epoch_global_beats = 0;
      epoch_global_requests = 0;
      unacked_flits      = 0;
      unacked_records    = 0;
      failed             = 0;
      failed_ns          = 0;
      most_open_epochs   = 0;
      timeouts_seen      = 0;
    endfunction

    // earliest time at which the acknowledged sequence reached value
    function real covered_ns(longint value);
      if (acked < value)
        return -1.0;
      foreach (acked_value[i])
        if (acked_value[i] >= value)
          return acked_ns[i];
      return acked_ns.size() > 0 ? acked_ns[0] : 0.0;
    endfunction

    // acknowledged sequence in force at time ns
    function longint acked_at(real ns);
      longint value;
      value = -1;
      foreach (acked_value[i])
        if (acked_ns[i] <= ns)
          value = acked_value[i];
      return value;
    endfunction

    function void advance(longint value, real ns);
      longint sequence_number;
      if (value <= acked)
        return;
      for (sequence_number = acked + 1; sequence_number <= value; sequence_number++)
        if (packets.exists(sequence_number)) begin
          unacked_flits   -= packets[sequence_number].length;
          unacked_records -= 1;
        end
      acked         = value;
      busy_since_ns = ns;
      timer_restart(ns);
      acked_ns.push_back(ns);
      acked_value.push_back(value);
      if (acked_ns.size() > 256) begin
        void'(acked_ns.pop_front());
        void'(acked_value.pop_front());
      end
      timeouts_seen = 0;
    endfunction

    // Packets that requests accepted before ns must have been given, counted
    // only over requests that are never combined.
    function longint assigned_unseen(real ns);
      longint count;
      count = 0;
      foreach (ops[i]) begin
        if (ops[i].small_put() || ops[i].last_ns > ns)
          break;
        count++;
      end
      return count;
    endfunction

    function void note_advance(real ns);
      advance_ns.push_back(ns);
      advance_value.push_back(acked);
      if (advance_ns.size() > 64) begin
        void'(advance_ns.pop_front());
        void'(advance_value.pop_front());
      end
    endfunction

    // a rewind taken from ns to end_ns
    function void note_rewind(real ns, real end_ns);
      rewind_ns.push_back(ns);
      rewind_end_ns.push_back(end_ns);
      if (rewind_ns.size() > 64) begin
        void'(rewind_ns.pop_front());
        void'(rewind_end_ns.pop_front());
      end
    endfunction

    function void timer_restart(real ns);
      restart_ns.push_back(ns);
      if (restart_ns.size() > 32)
        void'(restart_ns.pop_front());
    endfunction

    function longint epoch_start(longint sequence_number);
      longint first;
      first = sequence_number;
      while (first > 0 && packets.exists(first - 1) && packets.exists(first)
             && packets[first - 1].epoch == packets[first].epoch && !packets[first - 1].restart)
        first--;
      return first;
    endfunction

    function int open_epochs(longint after, longint upto);
      int     count;
      longint sequence_number;
      count = 0;
      for (sequence_number = upto; sequence_number > after && sequence_number >= 0 && count <= EPOCH_LIMIT; sequence_number--) begin
        if (!packets.exists(sequence_number))
          break;
        if (sequence_number == upto || packets[sequence_number].epoch != packets[sequence_number + 1].epoch)
          count++;
      end
      return count;
    endfunction

    function void prune();
      longint sequence_number;
      if (acked < 1200)
        return;
      for (sequence_number = acked - 1200; sequence_number >= 0 && packets.exists(sequence_number); sequence_number--)
        packets.delete(sequence_number);
    endfunction
  endclass

  // ==========================================================================
  // Model of the block as seen at its ports
  // ==========================================================================

  class rtb_ref_model;
    int        streams;
    bit        streams_known;
    real       core_period_ns;
    rtb_stream_state stream_state[STREAM_SLOTS];

    // registers
    int        stream_enable;
    int        window;
    int        prescale;
    int        timeout;
    int        retry_limit;
    int        failed_mask;
    real       drop_ns[$];
    int        clear_epoch;
    real       timeout_change_ns[$];
    longint    timeout_change_cycles[$];
    longint    timeout_change_units[$];

    // restart tag: core resets counted since the last link reset
    bit        link_up;
    int        restart_tag;
    int        core_tag;
    int        tag_seen;

    // credits held by the transmit engine
    longint    engine_flits;
    longint    engine_records;
    bit        credits_loaded;
    bit        expect_absolute;

    // expected completions
    rtb_expected_read  reads[$];
    rtb_expected_error errors[$];

    // ingress and egress counters
    longint    global_beats;
    longint    global_requests;
    longint    first_flits;
    longint    first_records;
    int        request_serial;

    // run controls set by the bench
    bit        expect_no_timeouts;
    bit        latency_valid;
    bit        replay_end_valid;
    real       link_period_ns;
    real       last_flit_ns;
    int        port_run;
    real       take_ns[$];
    real       link_ready_since_ns;

    // figures and coverage
    int        worst_latency;
    int        last_latency;
    int        latency_samples;
    int        rewinds_seen;
    int        timeout_rewinds;
    int        covered_starts;
    int        combined_packets;
    int        combined_elements;
    int        epoch_implicit_closes;
    int        epoch_fence_closes;
    int        errors_seen[8];
    int        reads_seen;
    longint    data_packets;

    function new(real core_period_ns);
      this.core_period_ns = core_period_ns;
      streams             = 24;
      streams_known       = 0;
      for (int s = 0; s < STREAM_SLOTS; s++)
        stream_state[s] = new(s);
      expect_no_timeouts  = 0;
      latency_valid       = 0;
      replay_end_valid    = 0;
      link_period_ns      = core_period_ns;
      last_flit_ns        = -1.0e18;
      port_run            = 0;
      link_ready_since_ns = 0;
      worst_latency       = -1;
      last_latency        = -1;
      latency_samples     = 0;
      rewinds_seen        = 0;
      timeout_rewinds     = 0;
      covered_starts      = 0;
      combined_packets    = 0;
      combined_elements   = 0;
      epoch_implicit_closes = 0;
      epoch_fence_closes  = 0;
      foreach (errors_seen[i])
        errors_seen[i] = 0;
      reads_seen          = 0;
      data_packets        = 0;
      global_beats        = 0;
      global_requests     = 0;
      first_flits         = 0;
      first_records       = 0;
      request_serial      = 0;
      engine_flits        = 0;
      engine_records      = 0;
      link_up             = 0;
      restart_tag         = 0;
      core_tag            = 0;
      core_reset();
    endfunction

    function int stream_mask();
      return streams >= 32 ? -1 : (1 << streams) - 1;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    function void core_reset();
      if (link_up)
        restart_tag = (restart_tag + 1) & 16'hffff;
      core_tag = restart_tag;
      tag_seen = -1;
      for (int s = 0; s < STREAM_SLOTS; s++) begin
        bit silent;
        silent = stream_state[s].silent;
        stream_state[s].clear();
        stream_state[s].silent = silent;
      end
      stream_enable   = stream_mask();
      window          = 8;
      prescale        = 63;
      timeout         = 64;
      retry_limit     = 4;
      failed_mask     = 0;
      drop_ns.delete();
      clear_epoch     = 0;
      timeout_change_ns.delete();
      timeout_change_cycles.delete();
      timeout_change_units.delete();
      timeout_change_ns.push_back($realtime);
      timeout_change_cycles.push_back(longint'(timeout) * (prescale + 1));
      timeout_change_units.push_back(longint'(prescale + 1));
      credits_loaded  = 0;
      expect_absolute = 1;
      reads.delete();
      errors.delete();
    endfunction

    function void link_reset_assert();
      link_up     = 0;
      restart_tag = 0;
      for (int s = 0; s < streams; s++) begin
        rtb_stream_state st;
        st = stream_state[s];
        if (st.in_packet) begin
          st.in_packet   = 0;
          st.cut_pending = 1;
        end
      end
    endfunction

    function void link_reset_release(real ns);
      link_up = 1;
      for (int s = 0; s < streams; s++) begin
        rtb_stream_state   st;
        rtb_pending_rewind rewind;
        st = stream_state[s];
        if (st.failed || (!st.restart_seen && !st.waiting_restart))
          continue;
        // A stream with every packet sent and acknowledged is not rewound,
        // so it can drop the rest of a replay cut by the link reset.
        st.replay_void       = st.acked >= st.max_sent && st.ops.size() == 0;
        rewind               = new();
        rewind.cause         = CAUSE_LINK;
        rewind.accept_ns     = ns;
        rewind.acked_low     = st.acked;
        rewind.first_unacked = st.acked + 1;
        rewind.sent_at_event = st.max_sent;
        rewind.optional      = !st.restart_seen;
        st.rewinds.push_back(rewind);
        // the release rewinds wait their turn, one stream a cycle
        st.note_rewind(ns, ns + 300 * core_period_ns);
      end
    endfunction

    // ========================================================================
    // Credits
    // ========================================================================

    function bit can_send(int beats, int reserve = 0);
      return credits_loaded && engine_flits >= beats + 8 * reserve && engine_records >= 1 + reserve;
    endfunction

    function void reserve(int beats, int records);
      engine_flits   -= beats;
      engine_records -= records;
    endfunction

    function longint proven_flits();
      longint total;
      total = 0;
      for (int s = 0; s < streams; s++)
        if (!stream_state[s].silent && !stream_state[s].failed)
          total += stream_state[s].unacked_flits;
      return total;
    endfunction

    function longint proven_records();
      longint total;
      total = 0;
      for (int s = 0; s < streams; s++)
        if (!stream_state[s].silent && !stream_state[s].failed)
          total += stream_state[s].unacked_records;
      return total;
    endfunction

    // The engine's credits, a waiting message and the space that the bench
    // knows to be in use can never exceed the log.
    function void check_credit_bound(bit message_valid, logic [31:0] message);
      longint flits;
      longint records;
      bit     absolute;
      absolute = message_valid && message[31:28] == KIND_CREDIT && message[27];
      flits    = proven_flits();
      records  = proven_records();
      if (message_valid && message[31:28] == KIND_CREDIT) begin
        flits   += message[26:15];
        records += message[14:4];
      end
      if (credits_loaded && !absolute) begin
        flits   += engine_flits;
        records += engine_records;
      end
      if (flits > LOG_FLITS || records > LOG_RECORDS)
        bench_fail($sformatf("credits exceed free space: %0d flits and %0d records counted (engine %0d/%0d, in use at least %0d/%0d)",
                             flits, records, engine_flits, engine_records, proven_flits(), proven_records()));
    endfunction

    // ========================================================================
    // Ingress requests, in order of acceptance
    // ========================================================================

    function void request_accepted(rtb_request request);
      rtb_stream_state st;
      request.serial = request_serial++;
      request.global_beats    = global_beats;
      request.global_requests = global_requests;
      global_beats    += request.beats.size();
      global_requests += 1;
      // configuration, whatever its stream and destination fields
      if (request.opcode == OP_CONFIG_WRITE || request.opcode == OP_CONFIG_READ) begin
        int address;
        int value;
        address = int'(request.beats[0][7:0]);
        value   = int'(request.beats[0][63:32]);
        if (request.opcode == OP_CONFIG_WRITE)
          register_write(address, value);
        else
          expect_read(address, request.first_ns);
        return;
      end

      if (request.stream < STREAM_SLOTS) begin
        st = stream_state[request.stream];
        request.stream_index = st.stream_index;
        st.stream_index++;
      end

      // dropped requests
      if (request.opcode == 3 || request.opcode > OP_CONFIG_READ) begin
        expect_error(ERROR_OPCODE, request.stream);
        return;
      end
      if (request.stream >= streams) begin
        expect_error(ERROR_STREAM, request.stream);
        return;
      end
      if (!stream_enable[request.stream] || st.failed) begin
        expect_error(ERROR_DISABLED, request.stream);
        return;
      end
      if (request.beats.size() > MAX_BEATS) begin
        expect_error(ERROR_LENGTH, request.stream);
        request = request.logged();
      end

      // logged operation
      request.window       = window;
      request.disable_count = st.disables;
      if (st.ops.size() == 0 && st.acked >= st.max_sent && !st.waiting_restart) begin
        st.busy_since_ns = request.first_ns;
        st.timer_restart(request.first_ns);
      end
      st.ops.push_back(request);
      st.full_ack_ns = -1;
    endfunction

    function void expect_error(int code, int stream);
      rtb_expected_error error;
      error        = new();
      error.code   = code;
      error.stream = stream;
      error.ns     = $realtime;
      errors.push_back(error);
    endfunction

    // ========================================================================
    // Registers
    // ========================================================================

    function void register_write(int address, int value);
      case (address)
        REG_STREAM_ENABLE: begin
          int next;
          next = value & stream_mask() & ~failed_mask;
          for (int s = 0; s < streams; s++)
            if (stream_enable[s] && !next[s])
              stream_state[s].disables++;
          stream_enable = next;
        end
        REG_WINDOW:       window = value & 8'hff;
        REG_PRESCALE:     prescale = value & 8'hff;
        REG_TIMEOUT:      timeout = value & 16'hffff;
        REG_RETRY_LIMIT:  retry_limit = value & 4'hf;
        REG_DROPPED_ACKS: begin
          drop_ns.delete();
          clear_epoch++;
        end
        default: ;
      endcase
      if (address == REG_PRESCALE || address == REG_TIMEOUT) begin
        timeout_change_ns.push_back($realtime);
        timeout_change_cycles.push_back(longint'(timeout) * (prescale + 1));
        timeout_change_units.push_back(longint'(prescale + 1));
      end
    endfunction

    function int silent_mask();
      int mask;
      mask = 0;
      for (int s = 0; s < streams; s++)
        if (stream_state[s].silent)
          mask |= 1 << s;
      return mask;
    endfunction

    function int register_value(int address);
      case (address)
        REG_STREAM_ENABLE: return stream_enable;
        REG_WINDOW:        return window;
        REG_PRESCALE:      return prescale;
        REG_TIMEOUT:       return timeout;
        REG_RETRY_LIMIT:   return retry_limit;
        REG_FAILED:        return failed_mask;
        REG_DROPPED_ACKS:  return drop_ns.size();
        REG_ID:            return 16'h0100 | streams;
        default:           return 0;
      endcase
    endfunction

    function void set_streams(int count);
      for (int s = count; s < STREAM_SLOTS; s++)
        if (stream_state[s].restart_seen)
          bench_fail($sformatf("restart packet of stream %0d, STREAMS is %0d", s, count));
      streams       = count;
      stream_enable = stream_enable & stream_mask();
    endfunction

    function void expect_read(int address, real ns);
      rtb_expected_read read;
      read             = new();
      read.address     = address;
      read.learn       = address == REG_ID && !streams_known;
      streams_known    = 1;
      read.value       = register_value(address);
      read.accept_ns   = ns;
      read.clear_epoch = clear_epoch;
      read.failed_must = 0;
      read.failed_may  = silent_mask();
      for (int s = 0; s < streams; s++)
        if (stream_state[s].failed && stream_state[s].failed_ns < ns - 20 * core_period_ns)
          read.failed_must |= 1 << s;
      read.failed_may &= ~read.failed_must;
      reads.push_back(read);
    endfunction

    function void check_read(int address, int value);
      rtb_expected_read read;
      if (reads.size() == 0) begin
        bench_fail($sformatf("read response for address %0d with no read outstanding", address));
        return;
      end
      read = reads.pop_front();
      reads_seen++;
      if (address != (read.address & 15)) begin
        bench_fail($sformatf("read response address %0d, expected %0d (responses out of order)", address, read.address & 15));
        return;
      end
      if (read.learn) begin
        if (value[23:8] != 1 || value[7:0] < 8 || value[7:0] > 24) begin
          bench_fail($sformatf("ID read 0x%0h, expected 0x01NN with STREAMS 8 to 24", value));
          return;
        end
        set_streams(value[7:0]);
        return;
      end
      case (read.address)
        REG_DROPPED_ACKS: begin
          int low;
          low = 0;
          foreach (drop_ns[i])
            if (drop_ns[i] <= read.accept_ns - 20 * core_period_ns)
              low++;
          if (read.clear_epoch != clear_epoch)
            low = 0;
          if (value < low || value > drop_ns.size() + (read.clear_epoch != clear_epoch ? 1000 : 0))
            bench_fail($sformatf("DROPPED_ACKS read %0d, expected %0d to %0d", value, low, drop_ns.size()));
        end
        REG_FAILED: begin
          if ((value & ~read.failed_may) != read.failed_must)
            bench_fail($sformatf("FAILED read 0x%0h, expected 0x%0h (free bits 0x%0h)", value, read.failed_must, read.failed_may));
        end
        REG_STREAM_ENABLE: begin
          if ((value & ~read.failed_may) != (read.value & ~read.failed_may & ~read.failed_must))
            bench_fail($sformatf("STREAM_ENABLE read 0x%0h, expected 0x%0h (free bits 0x%0h)", value,
                                 read.value & ~read.failed_must, read.failed_may));
        end
        default: begin
          if (value != read.value)
            bench_fail($sformatf("register %0d read 0x%0h, expected 0x%0h", read.address, value, read.value));
        end
      endcase
    endfunction

    // ========================================================================
    // Completion words
    // ========================================================================

    function void completion_word(logic [31:0] word, int outstanding_flits, int outstanding_records);
      int kind;
      kind = int'(word[31:28]);
      if (expect_absolute && !(kind == KIND_CREDIT && word[27])) begin
        bench_fail($sformatf("first completion word after reset is 0x%08h, not an absolute credit message", word));
        return;
      end
      case (kind)
        KIND_CREDIT: begin
          longint flits;
          longint records;
          flits   = word[26:15];
          records = word[14:4];
          if (word[3:0] != 0)
            bench_fail($sformatf("credit message 0x%08h has nonzero bits 3:0", word));
          if (flits > LOG_FLITS || records > LOG_RECORDS)
            bench_fail($sformatf("credit message 0x%08h is out of range", word));
          if (flits == 0 && records == 0)
            bench_fail("credit message with both counts at 0");
          if (word[27]) begin
            if (!expect_absolute)
              bench_fail($sformatf("absolute credit message 0x%08h without a core reset", word));
            engine_flits    = flits - outstanding_flits;
            engine_records  = records - outstanding_records;
            credits_loaded  = 1;
            expect_absolute = 0;
          end else begin
            engine_flits   += flits;
            engine_records += records;
          end
          if (engine_flits + outstanding_flits > LOG_FLITS || engine_records + outstanding_records > LOG_RECORDS)
            bench_fail($sformatf("engine credits %0d flits and %0d records exceed the log", engine_flits, engine_records));
        end
        KIND_READ: begin
          check_read(int'(word[27:24]), int'(word[23:0]));
        end
        KIND_ERROR: begin
          error_word(word);
        end
        default: bench_fail($sformatf("completion word 0x%08h has kind %0d", word, kind));
      endcase
    endfunction

    function void error_word(logic [31:0] word);
      int code;
      int stream;
      code   = int'(word[27:24]);
      stream = int'(word[23:19]);
      if (word[18:0] != 0)
        bench_fail($sformatf("error word 0x%08h has nonzero bits 18:0", word));
      if (code >= 1 && code <= 5)
        errors_seen[code]++;
      if (code == ERROR_FAILED) begin
        rtb_stream_state st;
        if (stream >= streams || !stream_state[stream].silent || stream_state[stream].failed) begin
          bench_fail($sformatf("stream %0d failed without cause (word 0x%08h)", stream, word));
          return;
        end
        st = stream_state[stream];
        stream_failed(st);
        return;
      end
      foreach (errors[i])
        if (errors[i].code == code && errors[i].stream == stream) begin
          errors.delete(i);
          return;
        end
      foreach (errors[i])
        $display("expected error code %0d stream %0d from %0.3f ns", errors[i].code, errors[i].stream, errors[i].ns);
      bench_fail($sformatf("unexpected error completion 0x%08h (code %0d, stream %0d)", word, code, stream));
    endfunction

    function void stream_failed(rtb_stream_state st);
      real    since;
      longint unit_cycles;
      longint low;
      longint high;
      st.failed      = 1;
      st.failed_ns   = $realtime;
      failed_mask   |= 1 << st.number;
      stream_enable &= ~(1 << st.number);
      st.ops.delete();
      st.rewinds.delete();
      if (retry_limit == 0)
        bench_fail($sformatf("stream %0d failed with RETRY_LIMIT 0", st.number));
      unit_cycles = longint'(prescale + 1);
      since = ($realtime - st.busy_since_ns) / core_period_ns;
      low   = longint'(retry_limit) * (timeout - 1) * unit_cycles - 50;
      high  = longint'(retry_limit) * (timeout + 1) * unit_cycles + 400;
      if (since < low || since > high)
        bench_fail($sformatf("stream %0d failed %0.0f cycles after its last progress, expected %0d to %0d",
                             st.number, since, low, high));
      if (st.timeouts_seen < retry_limit - 1 || st.timeouts_seen > retry_limit)
        bench_fail($sformatf("stream %0d failed after %0d timeout replays, RETRY_LIMIT is %0d",
                             st.number, st.timeouts_seen, retry_limit));
    endfunction

    // ========================================================================
    // Ack port
    // ========================================================================

    function void count_drop();
      drop_ns.push_back($realtime);
    endfunction

    function void ack_accepted(logic [63:0] message);
      rtb_stream_state st;
      int     kind;
      int     stream;
      longint sequence_number;
      longint first_unacked;
      longint acked_before;
      kind   = int'(message[63:62]);
      stream = int'(message[52:48]);
      if (kind == ACK_RESERVED || stream >= streams) begin
        count_drop();
        return;
      end
      st = stream_state[stream];
      if (st.failed)
        return;
      if (kind == ACK_RESTART) begin
        if (!st.waiting_restart || int'(message[15:0]) != core_tag) begin
          count_drop();
          return;
        end
        st.waiting_restart = 0;
        st.advance(0, $realtime);
        st.note_rewind($realtime, $realtime);
        return;
      end
      if (st.waiting_restart) begin
        count_drop();
        return;
      end

      // serial comparison against the acknowledged sequence
      sequence_number = st.acked + longint'($signed(16'(message[15:0] - 16'(st.acked))));
      if (sequence_number > st.max_sent + st.ops.size() + 2) begin
        count_drop();
        return;
      end
      if (sequence_number > st.max_sent + st.assigned_unseen($realtime - 24 * core_period_ns)) begin
        bench_fail($sformatf("bench sent ack %0d to stream %0d that may or may not be assigned", sequence_number, stream));
        return;
      end
      first_unacked = sequence_number > st.acked + 1 ? sequence_number : st.acked + 1;
      acked_before  = st.acked;
      st.advance(kind == ACK_ACK ? sequence_number : sequence_number - 1, $realtime);
      if (st.acked > acked_before) begin
        st.note_advance($realtime);
        cancel_rewinds(st);
      end
      if (kind == ACK_NACK) begin
        rtb_pending_rewind rewind;
        st.note_rewind($realtime, $realtime);

        // the new rewind takes over a replay left with nothing to send
        for (int i = st.rewinds.size() - 1; i >= 0; i--)
          if (st.rewinds[i].cancellable) begin
            st.rewinds[i].matched_ns = $realtime;
            st.recent.push_back(st.rewinds[i]);
            st.rewinds.delete(i);
          end
        rewind               = new();
        rewind.cause         = CAUSE_NACK;
        rewind.accept_ns     = $realtime;
        rewind.first_unacked = first_unacked;
        rewind.acked_low     = st.acked;
        rewind.sent_at_event = st.max_sent;
        // nothing unacknowledged: no replay is needed, one may still come
        rewind.optional      = first_unacked > st.max_sent + st.assigned_unseen($realtime - 24 * core_period_ns);
        st.rewinds.push_back(rewind);
      end
      if (st.acked >= st.max_sent && st.replay_reached < st.replay_goal)
        st.replay_reached = st.replay_goal;
      if (st.acked >= st.max_sent && st.ops.size() == 0 && st.full_ack_ns < 0)
        st.full_ack_ns = $realtime;
      st.prune();
    endfunction

    // An ack or nack that covers every packet sent before the replay's first
    // flit is read leaves the replay with nothing to send. With the FIFO
    // free the first flit is read within the replay latency less the read
    // pipeline, so only a message within ACK_READ_WINDOW cycles of the nack
    // can do that. The FIFO counts as free when eg_ready was high from 40
    // cycles before the nack.
    function void cancel_rewinds(rtb_stream_state st);
      if (st.acked < st.max_sent)
        return;
      foreach (st.rewinds[i]) begin
        rtb_pending_rewind rewind;
        rewind = st.rewinds[i];
        if (rewind.cause != CAUSE_NACK || rewind.cancellable || rewind.accept_ns >= $realtime)
          continue;
        if ($realtime - rewind.accept_ns < (ACK_READ_WINDOW + 0.5) * core_period_ns
            || link_ready_since_ns >= rewind.accept_ns - 40 * core_period_ns) begin
          rewind.cancellable = 1;
          rewind.cancel_sent = st.max_sent;
        end
      end
    endfunction

    // ========================================================================
    // Egress flits
    // ========================================================================

    // Returns 1 when a packet is complete, with its sequence, its restart flag
    // and the restart tag that it carries.
    function bit egress_flit(int stream, bit sop, bit eop, bit replay, logic [255:0] data, real ns, real appear_ns,
                             output longint sequence_out, output bit restart_out, output int tag_out);
      rtb_stream_state st;
      rtb_packet       packet;
      sequence_out = -1;
      restart_out  = 0;
      tag_out      = 0;

      // flits taken in the link cycles just before, which a flit can have waited behind in the FIFO
      if (ns - last_flit_ns < 1.5 * link_period_ns)
        port_run++;
      else
        port_run = 0;
      last_flit_ns = ns;
      take_ns.push_back(ns);
      if (take_ns.size() > 2 * FIFO_CAPACITY)
        void'(take_ns.pop_front());

      if (stream >= streams) begin
        bench_fail($sformatf("flit of stream %0d, STREAMS is %0d", stream, streams));
        return 0;
      end
      st = stream_state[stream];
      if (st.failed && ns > st.failed_ns + 100 * core_period_ns) begin
        bench_fail($sformatf("flit of failed stream %0d", stream));
        return 0;
      end

      if (sop) begin
        if (!packet_start(st, data, replay, ns, appear_ns))
          return 0;
      end else begin
        if (!st.in_packet) begin
          bench_fail($sformatf("stream %0d flit without a start flit", stream));
          return 0;
        end
        if (replay != st.packet_replay)
          bench_fail($sformatf("stream %0d eg_replay changes inside a packet", stream));
      end

      packet = st.packets[st.last_sequence];
      if (st.flit_index >= packet.length) begin
        bench_fail($sformatf("stream %0d packet %0d longer than its header length %0d", stream, packet.sequence_number, packet.length));
        st.in_packet = 0;
        return 0;
      end
      if (st.flit_index < packet.flits.size()) begin
        if (packet.flits[st.flit_index] !== data)
          bench_fail($sformatf("stream %0d packet %0d flit %0d differs from its earlier copy", stream, packet.sequence_number, st.flit_index));
      end else begin
        packet.flits.push_back(data);
      end
      st.flit_index++;
      if (eop != (st.flit_index == packet.length)) begin
        bench_fail($sformatf("stream %0d packet %0d: eg_eop on flit %0d, header length %0d", stream, packet.sequence_number,
                             st.flit_index, packet.length));
        st.in_packet = 0;
        return 0;
      end
      if (!eop)
        return 0;

      st.in_packet = 0;
      if (!packet.complete) begin
        packet.complete = 1;
        if (packet.sequence_number != st.max_complete + 1)
          bench_fail($sformatf("stream %0d packet %0d complete before packet %0d", stream, packet.sequence_number, st.max_complete + 1));
        st.max_complete = packet.sequence_number;
        check_content(st, packet);
      end
      sequence_out = packet.sequence_number;
      restart_out  = packet.restart;
      tag_out      = packet.tag;
      return 1;
    endfunction

    function bit packet_start(rtb_stream_state st, logic [255:0] data, bit replay, real ns, real appear_ns);
      rtb_packet packet;
      longint    sequence_number;
      bit        restart;
      bit        cut;
      int        opcode;
      restart = data[39];
      opcode  = int'(data[32:30]);

      if (int'(data[29:25]) != st.number)
        bench_fail($sformatf("header stream %0d on eg_stream %0d", data[29:25], st.number));
      if (data[12:0] != 0)
        bench_fail($sformatf("stream %0d header reserved bits are 0x%0h", st.number, data[12:0]));
      if (restart != (opcode == OP_RESTART))
        bench_fail($sformatf("stream %0d header restart flag %0d with opcode %0d", st.number, restart, opcode));

      // sequence
      if (restart)
        sequence_number = 0;
      else if (st.last_sequence < 0)
        sequence_number = longint'(data[63:48]);
      else
        sequence_number = st.last_sequence + longint'($signed(16'(data[63:48] - 16'(st.last_sequence))));

      cut = st.in_packet || st.cut_pending;
      if (st.in_packet && !replay)
        bench_fail($sformatf("stream %0d packet %0d cut by packet %0d without a replay", st.number, st.last_sequence, sequence_number));
      st.cut_pending = 0;

      if (restart) begin
        if (data[63:48] != 0 || data[47:40] != 0 || data[37:35] != 0 || data[34:33] != 0 || data[255:80] != 0)
          bench_fail($sformatf("stream %0d restart packet header 0x%016h or payload not as specified", st.number, data[63:0]));
        // one tag for every restart packet of a core reset, one up from the
        // previous core reset's unless a link reset came between
        if (int'(data[79:64]) != core_tag)
          bench_fail($sformatf("stream %0d restart packet carries tag %0d, expected %0d", st.number, data[79:64], core_tag));
        if (tag_seen >= 0 && int'(data[79:64]) != tag_seen)
          bench_fail($sformatf("stream %0d restart packet carries tag %0d, another of the same core reset carried %0d", st.number,
                               data[79:64], tag_seen));
        tag_seen = int'(data[79:64]);
        if (st.data_seen)
          bench_fail($sformatf("stream %0d restart packet after data packets of the same reset", st.number));
        // a link reset can flush the first sending, and the release rewind then sends it
        if (!st.restart_seen && replay && !link_rewind_pending(st))
          bench_fail($sformatf("stream %0d first restart packet flagged as replay", st.number));
        if (st.restart_seen && !replay)
          bench_fail($sformatf("stream %0d restart packet sent twice without a replay", st.number));
      end else begin
        if (!st.restart_seen)
          bench_fail($sformatf("stream %0d data packet before its restart packet", st.number));
        if (st.waiting_restart)
          bench_fail($sformatf("stream %0d data packet %0d before its restart ack", st.number, sequence_number));
        st.data_seen = 1;
      end

      // order and replay rules
      if (!replay) begin
        st.replay_reached = sequence_number;
        // a replay that ends on the stream's full acknowledgement leaves the
        // acknowledged packets after its last one unsent
        if (sequence_number != st.max_sent + 1 ||
            (sequence_number != st.last_sequence + 1 && !st.replay_void && !(st.previous_replay && st.acked >= st.max_sent)))
          bench_fail($sformatf("stream %0d new packet %0d after packet %0d (highest sent %0d)", st.number, sequence_number,
                               st.last_sequence, st.max_sent));
        foreach (st.rewinds[i])
          if (st.rewinds[i].cause == CAUSE_NACK && !st.rewinds[i].optional && !st.rewinds[i].cancellable && latency_valid
              && ns > st.rewinds[i].accept_ns + 40 * core_period_ns)
            bench_fail($sformatf("stream %0d sends new packet %0d while a nack waits for its replay", st.number, sequence_number));
      end else begin
        bit continuation;
        if (!restart)
          check_covered_replay(st, sequence_number, ns, appear_ns);
        // Once every packet is acknowledged the replay issues no further packet.
        // The flit's FIFO write is bounded below by its time at the port less
        // the FIFO latency and the flits that left just before it.
        if (!restart && sequence_number <= st.acked && st.full_ack_ns >= 0 && replay_end_valid
            && link_ready_since_ns < st.full_ack_ns) begin
          int late;
          late = int'($ceil((appear_ns - st.full_ack_ns) / core_period_ns - 0.001)) - FIFO_LATENCY
                 - (port_run < 16 ? port_run : 16);
          if (late > REPLAY_LATENCY)
            bench_fail($sformatf("stream %0d replay sends packet %0d %0d core cycles after every packet was acknowledged",
                                 st.number, sequence_number, late));
        end
        // a replay that its stream's full acknowledgement cut short leaves out the
        // acknowledged packets when a new one is logged before it has ended
        continuation = !cut && (st.previous_replay || st.previous_restart) &&
                       (sequence_number == st.last_sequence + 1 ||
                        (st.previous_replay && sequence_number > st.last_sequence + 1 && st.acked >= sequence_number - 1));
        if (match_rewind(st, sequence_number, data, ns, appear_ns, continuation)) begin
          st.replay_goal = st.max_sent > st.replay_goal ? st.max_sent : st.replay_goal;
        end else if (!continuation) begin
          if (!timeout_rewind(st, sequence_number, data, ns))
            return 0;
          st.replay_goal = st.max_sent > st.replay_goal ? st.max_sent : st.replay_goal;
        end
        if (sequence_number > st.replay_reached || !continuation)
          st.replay_reached = sequence_number;
      end
      if (sequence_number > st.max_sent + 1) begin
        bench_fail($sformatf("stream %0d skips from packet %0d to %0d", st.number, st.max_sent, sequence_number));
        return 0;
      end
      if (cut && replay)
        st.rewind_fragments++;

      // header
      if (sequence_number == st.max_sent + 1) begin
        packet              = new();
        packet.sequence_number     = sequence_number;
        packet.epoch        = int'(data[47:40]);
        packet.length       = int'(data[37:35]) + 1;
        packet.restart      = restart;
        packet.tag          = restart ? int'(data[79:64]) : 0;
        packet.fence        = data[38];
        packet.elements     = int'(data[34:33]);
        packet.opcode       = opcode;
        packet.complete     = 0;
        packet.first_replay = replay;
        packet.first_ns     = ns;
        if (replay && !restart)
          st.replay_new_packets++;
        if (!check_epoch(st, packet))
          return 0;
        st.packets[sequence_number] = packet;
        st.max_sent = sequence_number;
        if (!restart) begin
          int open;
          open = st.open_epochs(st.acked, sequence_number);
          if (open > st.most_open_epochs)
            st.most_open_epochs = open;
          if (open > EPOCH_LIMIT)
            bench_fail($sformatf("stream %0d has %0d epochs not acknowledged at packet %0d", st.number, open, sequence_number));
        end
        if (sequence_number > st.acked) begin
          st.unacked_flits   += packet.length;
          st.unacked_records += 1;
        end
        if (!replay) begin
          first_flits   += packet.length;
          first_records += 1;
          update_epoch_reach(ns);
        end
        if (restart)
          st.restart_seen = 1;
      end else begin
        packet = st.packets.exists(sequence_number) ? st.packets[sequence_number] : null;
        if (packet == null) begin
          bench_fail($sformatf("stream %0d replays packet %0d that the bench no longer holds", st.number, sequence_number));
          return 0;
        end
        if (packet.flits.size() > 0 && packet.flits[0] !== data)
          bench_fail($sformatf("stream %0d packet %0d start flit differs from its first copy", st.number, sequence_number));
      end

      st.last_sequence    = sequence_number;
      st.replay_void      = 0;
      st.in_packet        = 1;
      st.flit_index       = 0;
      st.packet_replay    = replay;
      st.previous_replay  = replay;
      st.previous_restart = restart;
      return 1;
    endfunction

    function bit link_rewind_pending(rtb_stream_state st);
      foreach (st.rewinds[i])
        if (st.rewinds[i].cause == CAUSE_LINK)
          return 1;
      return 0;
    endfunction

    // A replay start that answers a nack or a link reset. A continuing replay
    // can pass the target of a nack before the rewind takes effect, so a
    // matched nack stays available to a restart for a while.
    function bit match_rewind(rtb_stream_state st, longint sequence_number, logic [255:0] data, real ns, real appear_ns,
                              bit continuation);
      while (st.recent.size() > 0 && st.recent[0].matched_ns < ns - 100 * core_period_ns)
        void'(st.recent.pop_front());
      for (int i = 0; i < st.rewinds.size(); i++) begin
        rtb_pending_rewind rewind;
        rewind = st.rewinds[i];
        if (!rewind_target_ok(st, sequence_number, data, rewind_low(st, rewind), rewind_high(st, rewind))
            && !covered_start_ok(st, rewind, sequence_number))
          continue;
        // a packet logged after the acknowledgement that emptied the replay
        // is no measure of the nack's latency
        if (rewind.cause == CAUSE_NACK && !rewind.optional && !continuation && latency_valid
            && link_ready_since_ns < rewind.accept_ns - 40 * core_period_ns
            && !(rewind.cancellable && sequence_number > rewind.cancel_sent)) begin
          int latency;
          latency = int'($ceil((appear_ns - rewind.accept_ns) / core_period_ns - 0.001)) - FIFO_LATENCY;
          latency_samples++;
          last_latency = latency;
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency > REPLAY_LATENCY)
            bench_fail($sformatf("stream %0d replay latency %0d core cycles, limit %0d", st.number, latency, REPLAY_LATENCY));
        end
        for (int j = 0; j <= i; j++) begin
          rtb_pending_rewind done;
          done = st.rewinds.pop_front();
          done.matched_ns = ns;
          st.recent.push_back(done);
        end

        // later nacks to the same place that came before this flit was issued
        while (st.rewinds.size() > 0 && st.rewinds[0].accept_ns <= appear_ns - (FIFO_LATENCY + 1) * core_period_ns
               && rewind_target_ok(st, sequence_number, data, rewind_low(st, st.rewinds[0]), rewind_high(st, st.rewinds[0]))) begin
          rtb_pending_rewind done;
          done = st.rewinds.pop_front();
          done.matched_ns = ns;
          st.recent.push_back(done);
        end
        rewinds_seen++;
        return 1;
      end
      if (!continuation)
        foreach (st.recent[i])
          if (rewind_target_ok(st, sequence_number, data, rewind_low(st, st.recent[i]), rewind_high(st, st.recent[i])))
            return 1;
      return 0;
    endfunction

    // An ack or nack taken after the rewind can cover the first packets of its
    // epoch, and the replay then starts past them.
    function bit covered_start_ok(rtb_stream_state st, rtb_pending_rewind rewind, longint sequence_number);
      return rewind.cause == CAUSE_NACK && st.acked > rewind.acked_low && sequence_number <= st.acked + 1
             && sequence_number >= st.epoch_start(rewind.first_unacked);
    endfunction

    // Least core cycles from since_ns to the FIFO write of the flit taken
    // last. A flit behind FIFO_CAPACITY others that were taken after a time
    // cannot have been in the FIFO then. With eg_ready high since before
    // since_ns and both clocks alike, a flit waits in the FIFO no longer than
    // the flits that left just before it.
    function int fifo_write_after(real since_ns, real appear_ns);
      int after;
      after = -1000;
      if (take_ns.size() > FIFO_CAPACITY)
        after = int'($ceil((take_ns[take_ns.size() - 1 - FIFO_CAPACITY] - since_ns) / core_period_ns - 0.001));
      if (replay_end_valid && link_ready_since_ns < since_ns) begin
        int waited;
        waited = int'($ceil((appear_ns - since_ns) / core_period_ns - 0.001)) - FIFO_LATENCY
                 - (port_run < FIFO_CAPACITY - 1 ? port_run : FIFO_CAPACITY - 1);
        if (waited > after)
          after = waited;
      end
      return after;
    endfunction

    // An ack or nack taken during a replay leaves out every packet that it
    // covers, unless the packet's first flit was read from the log within
    // ACK_READ_WINDOW cycles of the message, READ_TO_FIFO cycles ahead of its
    // FIFO write. A message is passed over when a rewind may have been taken
    // at or after it, and when the stream's timer may have expired from 64
    // cycles before it, because a rewind resends its acknowledged packets.
    function void check_covered_replay(rtb_stream_state st, longint sequence_number, real ns, real appear_ns);
      foreach (st.advance_ns[i]) begin
        int after;
        bit rewound;
        if (st.advance_value[i] < sequence_number)
          continue;
        rewound = 0;
        foreach (st.rewind_ns[j])
          if (st.rewind_ns[j] <= ns && st.rewind_end_ns[j] >= st.advance_ns[i])
            rewound = 1;
        if (rewound || !timer_quiet(st, st.advance_ns[i] - 64 * core_period_ns, ns))
          continue;
        after = fifo_write_after(st.advance_ns[i], appear_ns);
        covered_starts++;
        if (after > ACK_READ_WINDOW + READ_TO_FIFO)
          bench_fail($sformatf("stream %0d replay sends packet %0d, which the acknowledgement of %0d taken at %0.3f ns covers: its first flit reaches the FIFO %0d or more core cycles after that, limit %0d",
                               st.number, sequence_number, st.advance_value[i], st.advance_ns[i], after,
                               ACK_READ_WINDOW + READ_TO_FIFO));
        return;
      end
    endfunction

    // The stream's timer cannot have expired from from_ns to to_ns. A timeout
    // waits its turn to rewind, so from_ns lies well before the message.
    function bit timer_quiet(rtb_stream_state st, real from_ns, real to_ns);
      real last;
      last = -1.0;
      foreach (st.restart_ns[i])
        if (st.restart_ns[i] <= from_ns)
          last = st.restart_ns[i];
      if (last < 0)
        return 0;
      foreach (st.restart_ns[i])
        if (st.restart_ns[i] > from_ns && st.restart_ns[i] <= to_ns) begin
          if (st.restart_ns[i] - last >= timeout_bound(last) * core_period_ns)
            return 0;
          last = st.restart_ns[i];
        end
      return to_ns - last < timeout_bound(last) * core_period_ns;
    endfunction

    function longint rewind_low(rtb_stream_state st, rtb_pending_rewind rewind);
      return rewind.cause == CAUSE_NACK ? rewind.first_unacked : rewind.acked_low + 1;
    endfunction

    function longint rewind_high(rtb_stream_state st, rtb_pending_rewind rewind);
      return rewind.cause == CAUSE_NACK ? rewind.first_unacked : st.acked + 1;
    endfunction

    // The replay must start at the first packet of the epoch that holds one of
    // the first unacknowledged sequences low to high.
    function bit rewind_target_ok(rtb_stream_state st, longint sequence_number, logic [255:0] data, longint low, longint high);
      int     epoch;
      longint probe;
      epoch = int'(data[47:40]);
      if (sequence_number > high)
        return 0;
      if (sequence_number > 0 && st.packets.exists(sequence_number - 1) && !st.packets[sequence_number - 1].restart
          && st.packets[sequence_number - 1].epoch == epoch)
        return 0;
      if (sequence_number == 0 && !data[39])
        return 0;
      for (probe = sequence_number + 1; probe <= low; probe++) begin
        if (!st.packets.exists(probe)) begin
          if (probe == st.max_sent + 1) begin
            st.deferred_sequence = probe;
            st.deferred_epoch    = epoch;
          end
          break;
        end
        if (st.packets[probe].epoch != epoch)
          return 0;
      end
      return 1;
    endfunction

    // Shortest timeout, in core cycles, of a timer restarted at ns. PRESCALE
    // and TIMEOUT apply from a timer's restart, and a write within a few cycles
    // of the restart may or may not be taken. The first prescaler unit can be
    // short, so one unit is taken off.
    function longint timeout_bound(real ns);
      longint bound;
      longint unit;
      bound = -1;
      unit  = 1;
      foreach (timeout_change_ns[i])
        if ((i == timeout_change_ns.size() - 1 || timeout_change_ns[i + 1] > ns - 10 * core_period_ns)
            && timeout_change_ns[i] <= ns + 10 * core_period_ns) begin
          if (bound < 0 || timeout_change_cycles[i] < bound)
            bound = timeout_change_cycles[i];
          if (timeout_change_units[i] > unit)
            unit = timeout_change_units[i];
        end
      return bound - unit - 16;
    endfunction

    // A replay start with no nack or link reset behind it is a timeout.
    function bit timeout_rewind(rtb_stream_state st, longint sequence_number, logic [255:0] data, real ns);
      longint bound;
      longint low;
      int     found;
      if (expect_no_timeouts) begin
        describe(st);
        bench_fail($sformatf("stream %0d replays from packet %0d with no nack, link reset or timeout expected", st.number, sequence_number));
        return 0;
      end
      // the timer must have run its bound, taken at its restart, between two
      // restarts or since the last one
      found = -1;
      for (int i = st.restart_ns.size() - 1; i >= 0 && found < 0; i--) begin
        bound = timeout_bound(st.restart_ns[i]);
        if (st.restart_ns[i] + bound * core_period_ns <= (i == st.restart_ns.size() - 1 ? ns : st.restart_ns[i + 1]))
          found = i;
      end
      if (found < 0) begin
        describe(st);
        bench_fail($sformatf("stream %0d replays from packet %0d after %0.0f cycles without progress, before its timeout (%0d)",
                             st.number, sequence_number, (ns - st.restart_ns[st.restart_ns.size() - 1]) / core_period_ns,
                             timeout_bound(st.restart_ns[st.restart_ns.size() - 1])));
        return 0;
      end
      // the timer restarts when it expires, at the earliest one bound after that start
      if (found == st.restart_ns.size() - 1)
        st.timer_restart(st.restart_ns[found] + bound * core_period_ns);
      low = st.waiting_restart ? -1 : st.acked_at(ns - 400 * core_period_ns);
      if (!rewind_target_ok(st, sequence_number, data, low + 1, st.acked + 1)) begin
        describe(st);
        bench_fail($sformatf("stream %0d timeout replay starts at packet %0d, not at the epoch of its first unacknowledged packet (%0d to %0d)",
                             st.number, sequence_number, low + 1, st.acked + 1));
        return 0;
      end
      timeout_rewinds++;
      rewinds_seen++;
      st.timeouts_seen++;
      return 1;
    endfunction

    // State of a stream for a failure report.
    function void describe(rtb_stream_state st);
      string text;
      $display("stream %0d: last %0d, highest sent %0d, complete %0d, acknowledged %0d, waiting %0d, in packet %0d, %0d requests queued",
               st.number, st.last_sequence, st.max_sent, st.max_complete, st.acked, st.waiting_restart, st.in_packet,
               st.ops.size());
      foreach (st.rewinds[i])
        $display("stream %0d: pending %s rewind at %0.3f ns, first unacknowledged %0d to %0d", st.number,
                 st.rewinds[i].cause == CAUSE_NACK ? "nack" : "link", st.rewinds[i].accept_ns,
                 rewind_low(st, st.rewinds[i]), rewind_high(st, st.rewinds[i]));
      text = "";
      for (longint n = st.acked - 2; n <= st.max_sent; n++)
        if (n >= 0 && st.packets.exists(n))
          text = {text, $sformatf(" %0d:%0d", n, st.packets[n].epoch)};
      $display("stream %0d: packet:epoch%s", st.number, text);
    endfunction

    // ========================================================================
    // Fence epochs of new packets
    // ========================================================================

    function bit check_epoch(rtb_stream_state st, rtb_packet packet);
      rtb_packet  previous;
      rtb_request first_op;
      int         step;
      bit         must;
      bit         may;
      string      reason;
      longint     acked_then;
      bit         epochs_full;

      if (packet.restart) begin
        st.epoch              = 0;
        st.epoch_first        = 0;
        st.epoch_count        = 1;
        st.epoch_first_normal = 0;
        st.epoch_reach_ns     = 0;
        return 1;
      end
      if (st.ops.size() == 0) begin
        bench_fail($sformatf("stream %0d packet %0d has no request behind it", st.number, packet.sequence_number));
        return 0;
      end
      first_op = st.ops[0];
      if (st.deferred_sequence == packet.sequence_number && packet.epoch != st.deferred_epoch)
        bench_fail($sformatf("stream %0d replay did not start at the epoch of packet %0d", st.number, packet.sequence_number));
      st.deferred_sequence = -1;

      if (!st.packets.exists(packet.sequence_number - 1)) begin
        bench_fail($sformatf("stream %0d packet %0d follows no packet the bench holds", st.number, packet.sequence_number));
        return 0;
      end
      previous = st.packets[packet.sequence_number - 1];
      step     = (packet.epoch - previous.epoch) & 255;

      if (previous.restart) begin
        must   = 1;
        may    = 1;
        reason = "restart";
      end else begin
        real cover_ns;
        acked_then  = st.acked_at(first_op.first_ns - 6 * core_period_ns);
        epochs_full = st.open_epochs(acked_then, packet.sequence_number - 1) >= EPOCH_LIMIT;
        cover_ns    = st.covered_ns(packet.sequence_number - 1);
        must = 0;
        may  = 0;
        if (packet.fence) begin
          must   = 1;
          reason = "fence";
        end
        if (st.epoch_count >= EPOCH_PACKETS && !epochs_full) begin
          must   = 1;
          reason = "128 packets";
        end
        if (cover_ns >= 0 && first_op.first_ns >= cover_ns + 6 * core_period_ns) begin
          must   = 1;
          reason = "acknowledged";
        end
        if (st.epoch_first_normal && st.epoch_reach_ns > 0 && first_op.first_ns >= st.epoch_reach_ns + 4 * core_period_ns
            && !epochs_full) begin
          must   = 1;
          reason = "log span";
        end
        may = must || st.epoch_count >= EPOCH_PACKETS || (cover_ns >= 0 && cover_ns <= $realtime)
              || global_beats - st.epoch_global_beats >= EPOCH_FLIT_SPAN - STREAM_SLOTS
              || global_requests - st.epoch_global_requests >= EPOCH_RECORD_SPAN - STREAM_SLOTS;
      end

      if (step > 1) begin
        bench_fail($sformatf("stream %0d packet %0d epoch %0d after epoch %0d", st.number, packet.sequence_number, packet.epoch, previous.epoch));
        return 0;
      end
      if (must && step != 1) begin
        bench_fail($sformatf("stream %0d packet %0d stays in epoch %0d, which is closed (%s)", st.number, packet.sequence_number,
                             packet.epoch, reason));
        return 0;
      end
      if (step == 1 && !may) begin
        bench_fail($sformatf("stream %0d packet %0d starts epoch %0d with no fence or closing rule", st.number, packet.sequence_number,
                             packet.epoch));
        return 0;
      end

      if (step == 1) begin
        if (packet.fence)
          epoch_fence_closes++;
        else if (!previous.restart)
          epoch_implicit_closes++;
        st.epoch                 = packet.epoch;
        st.epoch_first           = packet.sequence_number;
        st.epoch_count           = 1;
        st.epoch_first_normal    = !packet.first_replay;
        st.epoch_base_flits      = first_flits + (packet.first_replay ? 0 : packet.length);
        st.epoch_base_records    = first_records + (packet.first_replay ? 0 : 1);
        st.epoch_reach_ns        = 0;
        st.epoch_global_beats    = first_op.global_beats;
        st.epoch_global_requests = first_op.global_requests;
      end else begin
        st.epoch_count++;
      end

      return 1;
    endfunction

    function void update_epoch_reach(real ns);
      for (int s = 0; s < streams; s++) begin
        rtb_stream_state st;
        st = stream_state[s];
        if (!st.epoch_first_normal || st.epoch_reach_ns > 0)
          continue;
        if (first_flits - st.epoch_base_flits >= EPOCH_FLIT_SPAN || first_records - st.epoch_base_records >= EPOCH_RECORD_SPAN)
          st.epoch_reach_ns = ns;
      end
    endfunction

    // ========================================================================
    // Packet content against the requests
    // ========================================================================

    function void check_content(rtb_stream_state st, rtb_packet packet);
      rtb_request   first;
      logic [255:0] expected;
      logic [63:0]  header;
      int           count;
      header = packet.flits[0][63:0];
      if (packet.restart)
        return;
      data_packets++;
      if (packet.elements > 0) begin
        expected = '0;
        if (packet.length != 1)
          bench_fail($sformatf("stream %0d combined packet %0d has %0d flits", st.number, packet.sequence_number, packet.length));
        if (packet.opcode != OP_PUT)
          bench_fail($sformatf("stream %0d combined packet %0d has opcode %0d", st.number, packet.sequence_number, packet.opcode));
        if (st.ops.size() < packet.elements) begin
          bench_fail($sformatf("stream %0d combined packet %0d holds %0d elements, %0d requests wait", st.number,
                               packet.sequence_number, packet.elements, st.ops.size()));
          return;
        end
        first = st.ops[0];
        for (int i = 0; i < packet.elements; i++) begin
          rtb_request element;
          element = st.ops.pop_front();
          if (!element.small_put() || (element.ordered && packet.elements > 1)) begin
            bench_fail($sformatf("stream %0d packet %0d holds request %0d as element %0d of %0d, which is not a small put that can be combined",
                                 st.number, packet.sequence_number, element.serial, i + 1, packet.elements));
            return;
          end
          if (i > 0) begin
            if (element.destination != first.destination || element.fence)
              bench_fail($sformatf("stream %0d packet %0d combines request %0d across a destination or fence", st.number,
                                   packet.sequence_number, element.serial));
            if (element.disable_count != first.disable_count)
              bench_fail($sformatf("stream %0d packet %0d combines across a stream disable", st.number, packet.sequence_number));
            if (element.first_cycle - first.first_cycle > first.window + INGRESS_SLACK + 1
                && element.stall_cycles == first.stall_cycles)
              bench_fail($sformatf("stream %0d packet %0d combines request %0d %0d cycles after the first, WINDOW %0d",
                                   st.number, packet.sequence_number, element.serial, element.first_cycle - first.first_cycle,
                                   first.window));
          end
          expected[64 * (i + 1) +: 64] = element.beats[0][127:64];
        end
        expected[63:0] = expected_header(st, packet, first, 1);
        combined_packets++;
        combined_elements += packet.elements;

        // must have merged the next small put, allowing for the beats that
        // ingress holds without in_ready falling
        if (packet.elements < 3 && st.ops.size() > 0) begin
          rtb_request next;
          next = st.ops[0];
          if (first.combinable() && next.combinable() && !next.fence && next.destination == first.destination
              && next.disable_count == first.disable_count && next.stream_index == first.stream_index + packet.elements
              && next.stall_cycles == first.stall_cycles && first.window > INGRESS_SLACK + 1
              && next.first_cycle - first.first_cycle <= first.window - INGRESS_SLACK - 2)
            bench_fail($sformatf("stream %0d packet %0d closed with %0d elements; small put %0d came %0d cycles after the first, WINDOW %0d",
                                 st.number, packet.sequence_number, packet.elements, next.serial, next.first_cycle - first.first_cycle,
                                 first.window));
        end
        if (packet.flits[0] !== expected)
          bench_fail($sformatf("stream %0d combined packet %0d is %0h, expected %0h", st.number, packet.sequence_number,
                               packet.flits[0], expected));
        return;
      end

      if (st.ops.size() == 0) begin
        bench_fail($sformatf("stream %0d packet %0d has no request behind it", st.number, packet.sequence_number));
        return;
      end
      first = st.ops.pop_front();
      if (first.small_put()) begin
        bench_fail($sformatf("stream %0d small put %0d sent as packet %0d without elements", st.number, first.serial,
                             packet.sequence_number));
        return;
      end
      count = first.beats.size();
      if (packet.length != count) begin
        bench_fail($sformatf("stream %0d packet %0d has %0d flits, request %0d had %0d beats", st.number, packet.sequence_number,
                             packet.length, first.serial, count));
        return;
      end
      expected = first.beats[0];
      expected[63:0] = expected_header(st, packet, first, 0);
      if (packet.flits[0] !== expected)
        bench_fail($sformatf("stream %0d packet %0d start flit is %0h, expected %0h", st.number, packet.sequence_number,
                             packet.flits[0], expected));
      for (int i = 1; i < count; i++)
        if (packet.flits[i] !== first.beats[i])
          bench_fail($sformatf("stream %0d packet %0d flit %0d differs from beat %0d of request %0d", st.number,
                               packet.sequence_number, i, i, first.serial));
    endfunction

    function logic [63:0] expected_header(rtb_stream_state st, rtb_packet packet, rtb_request first, bit combined);
      logic [63:0] header;
      header        = '0;
      header[63:48] = 16'(packet.sequence_number);
      header[47:40] = 8'(packet.epoch);
      header[38]    = first.fence;
      header[37:35] = 3'(packet.length - 1);
      header[34:33] = combined ? 2'(packet.elements) : 2'd0;
      header[32:30] = 3'(first.opcode);
      header[29:25] = 5'(st.number);
      header[24:13] = 12'(first.destination);
      return header;
    endfunction

    // ========================================================================
    // Execution at the receiver
    // ========================================================================

    function void executed(int stream, longint sequence_number);
      rtb_stream_state st;
      st = stream_state[stream];
      if (sequence_number != st.executed + 1)
        bench_fail($sformatf("stream %0d executes packet %0d after packet %0d", stream, sequence_number, st.executed));
      st.executed = sequence_number;
    endfunction

    // ========================================================================
    // Periodic and final checks
    // ========================================================================

    function void check_pending_rewinds(real ns);
      for (int s = 0; s < streams; s++) begin
        rtb_stream_state st;
        st = stream_state[s];
        foreach (st.rewinds[i]) begin
          rtb_pending_rewind rewind;
          rewind = st.rewinds[i];
          if (rewind.cause == CAUSE_LINK) begin
            if (rewind.optional && ns > rewind.accept_ns + 300 * core_period_ns) begin
              st.rewinds.delete(i);
              break;
            end
            if (ns > rewind.accept_ns + 300 * core_period_ns && link_ready_since_ns < rewind.accept_ns) begin
              if (st.acked < rewind.sent_at_event) begin
                bench_fail($sformatf("stream %0d has unacknowledged packets and was not replayed after the link reset", s));
                st.rewinds.delete();
                break;
              end
              st.rewinds.delete(i);
              break;
            end
          end else if ((rewind.optional || rewind.cancellable) && ns > rewind.accept_ns + 300 * core_period_ns) begin
            st.rewinds.delete(i);
            break;
          end else if (!rewind.optional && !rewind.cancellable && latency_valid && link_ready_since_ns < rewind.accept_ns
                       && ns > rewind.accept_ns + 60 * core_period_ns) begin
            bench_fail($sformatf("stream %0d nack of packet %0d produced no replay", s, rewind.first_unacked));
            st.rewinds.delete();
            break;
          end
        end
      end
    endfunction

    function string quiet_reason();
      for (int s = 0; s < streams; s++) begin
        rtb_stream_state st;
        st = stream_state[s];
        if (st.failed)
          continue;
        if (st.silent)
          return $sformatf("stream %0d is silent and not failed", s);
        if (st.waiting_restart)
          return $sformatf("stream %0d waits for its restart ack", s);
        if (st.ops.size() > 0)
          return $sformatf("stream %0d has %0d requests not seen at egress", s, st.ops.size());
        if (st.executed != st.max_sent)
          return $sformatf("stream %0d executed %0d of %0d packets", s, st.executed, st.max_sent);
        if (st.acked != st.max_sent)
          return $sformatf("stream %0d acknowledged %0d of %0d packets", s, st.acked, st.max_sent);
        if (st.replay_reached < st.replay_goal)
          return $sformatf("stream %0d replay stopped at packet %0d, newest packet %0d", s, st.replay_reached, st.replay_goal);
        foreach (st.rewinds[i])
          if (st.rewinds[i].cause == CAUSE_NACK && !st.rewinds[i].optional && !st.rewinds[i].cancellable)
            return $sformatf("stream %0d has a nack with no replay", s);
      end
      if (errors.size() > 0)
        return $sformatf("%0d error completions missing (first code %0d stream %0d)", errors.size(), errors[0].code,
                         errors[0].stream);
      if (reads.size() > 0)
        return $sformatf("%0d read responses missing", reads.size());
      if (!credits_loaded)
        return "no absolute credit message";
      if (engine_flits != LOG_FLITS || engine_records != LOG_RECORDS)
        return $sformatf("engine holds %0d flits and %0d records, not %0d and %0d", engine_flits, engine_records,
                         LOG_FLITS, LOG_RECORDS);
      return "";
    endfunction
  endclass

endpackage
