// ============================================================================
// rtb_tb_pkg.sv : link layer, traffic source and random numbers
// ============================================================================

package rtb_tb_pkg;

  import rtb_ref_model_pkg::*;

  // Core cycles with no traffic on any port that count as full idle
  localparam int FULL_IDLE_CYCLES = 250;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run repeats exactly from its seed whatever the
  // simulator does with $urandom.
  class rtb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return int'(state[47:16]);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit per_mille(int count);
      return int'(next() % 1000) < count;
    endfunction

    function logic [255:0] data();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Link layer: receiver and ack channel
  // ==========================================================================

  class rtb_link_layer;
    rtb_ref_model model;
    rtb_random    random;

    // receiver per stream
    longint      expected[STREAM_SLOTS];
    bit          awaiting[STREAM_SLOTS];
    bit          discard_current[STREAM_SLOTS];
    bit          silent[STREAM_SLOTS];
    real         restart_ack_delay_ns[STREAM_SLOTS];
    real         hold_ns[STREAM_SLOTS];

    // restart acks held back by the receiver, with the tag they return
    int          restart_pending[STREAM_SLOTS];
    real         restart_due_ns[STREAM_SLOTS];
    int          restart_tag[STREAM_SLOTS];

    // restart packets held on the link or lost on it
    bit          hold_restart[STREAM_SLOTS];
    bit          held_valid[STREAM_SLOTS];
    int          held_tag[STREAM_SLOTS];
    bit          drop_restart[STREAM_SLOTS];

    // acks waiting to be coalesced
    bit          ack_pending[STREAM_SLOTS];
    longint      ack_sequence[STREAM_SLOTS];
    real         ack_due_ns[STREAM_SLOTS];

    // channel to the ack port, in order
    logic [63:0] channel_message[$];
    real         channel_due_ns[$];
    logic [63:0] inject[$];
    real         last_due_ns;

    // messages taken at a set core edge, ahead of all others
    logic [63:0] timed_message[$];
    real         timed_due_ns[$];

    // message sent a set time after the next PRESCALE or TIMEOUT write beat
    bit          follow_armed;
    bit          follow_pending;
    logic [63:0] follow_message;
    real         follow_delay_ns;
    real         follow_due_ns;
    real         follow_sent_ns;

    // settings
    real         latency_min_ns;
    real         latency_max_ns;
    real         coalesce_ns;
    int          corrupt_per_mille;
    int          lose_ack_per_mille;
    int          trace_stream;

    // counts
    int          packets_executed;
    int          duplicates;
    int          corrupted;
    int          nacks_sent;
    int          acks_lost;

    function new(rtb_ref_model model, rtb_random random);
      this.model  = model;
      this.random = random;
      for (int s = 0; s < STREAM_SLOTS; s++) begin
        expected[s]             = 1;
        awaiting[s]             = 0;
        discard_current[s]      = 0;
        silent[s]               = 0;
        restart_ack_delay_ns[s] = 0;
        hold_ns[s]              = 0;
        ack_pending[s]          = 0;
        ack_sequence[s]         = 0;
        ack_due_ns[s]           = 0;
        restart_pending[s]      = 0;
        restart_due_ns[s]       = 0;
        restart_tag[s]          = 0;
        hold_restart[s]         = 0;
        held_valid[s]           = 0;
        held_tag[s]             = 0;
        drop_restart[s]         = 0;
      end
      last_due_ns        = 0;
      follow_armed       = 0;
      follow_pending     = 0;
      follow_message     = '0;
      follow_delay_ns    = 0;
      follow_due_ns      = 0;
      follow_sent_ns     = 0;
      latency_min_ns     = 100;
      latency_max_ns     = 200;
      coalesce_ns        = 16;
      corrupt_per_mille  = 0;
      lose_ack_per_mille = 0;
      trace_stream       = -1;
      packets_executed   = 0;
      duplicates         = 0;
      corrupted          = 0;
      nacks_sent         = 0;
      acks_lost          = 0;
    endfunction

    function void send(logic [63:0] message, real ns, real extra_ns);
      real due;
      due = ns + extra_ns + latency_min_ns + real'(random.range(0, int'(latency_max_ns - latency_min_ns)));
      if (due < last_due_ns)
        due = last_due_ns;
      last_due_ns = due;
      if (int'(message[52:48]) == trace_stream)
        $display("trace %0.3f ns: receiver sends kind %0d sequence %0d, due at %0.3f ns", ns, message[63:62], message[15:0], due);
      channel_message.push_back(message);
      channel_due_ns.push_back(due);
    endfunction

    // The message is offered from the core edge before taken_ns, so the
    // port takes it at the edge at taken_ns.
    function void send_at(logic [63:0] message, real taken_ns);
      int  place;
      real due;
      due   = taken_ns - 1.25 * model.core_period_ns;
      place = timed_due_ns.size();
      foreach (timed_due_ns[i])
        if (timed_due_ns[i] > due && place == timed_due_ns.size())
          place = i;
      timed_message.insert(place, message);
      timed_due_ns.insert(place, due);
    endfunction

    function void schedule_ack(int stream, longint sequence_number, real ns);
      if (!ack_pending[stream]) begin
        ack_pending[stream] = 1;
        ack_due_ns[stream]  = ns + coalesce_ns + hold_ns[stream];
      end
      if (sequence_number > ack_sequence[stream] || !ack_pending[stream])
        ack_sequence[stream] = sequence_number;
    endfunction

    // A start flit ends any copy in flight that was marked for discard.
    function void packet_start(int stream);
      discard_current[stream] = 0;
    endfunction

    // A complete packet at the receiver. A restart packet is answered with a
    // restart ack that returns its tag.
    function void packet(int stream, longint sequence_number, bit restart, int tag, real ns);
      if (silent[stream])
        return;
      if (restart && hold_restart[stream]) begin
        hold_restart[stream] = 0;
        held_valid[stream]   = 1;
        held_tag[stream]     = tag;
        return;
      end
      if (restart && drop_restart[stream]) begin
        drop_restart[stream] = 0;
        return;
      end
      if (restart) begin
        expected[stream]        = 1;
        awaiting[stream]        = 0;
        discard_current[stream] = 0;
        ack_pending[stream]     = 0;
        ack_sequence[stream]    = 0;
        if (restart_ack_delay_ns[stream] > 0 && restart_pending[stream] == 0) begin
          restart_pending[stream] = 1;
          restart_due_ns[stream]  = ns + restart_ack_delay_ns[stream];
          restart_tag[stream]     = tag;
        end else begin
          send(ack_message(ACK_RESTART, stream, tag), ns, 0);
        end
        return;
      end
      if (discard_current[stream]) begin
        discard_current[stream] = 0;
        if (sequence_number >= expected[stream])
          return;
      end
      if (sequence_number < expected[stream]) begin
        duplicates++;
        schedule_ack(stream, expected[stream] - 1, ns);
        return;
      end
      if (sequence_number > expected[stream]) begin
        if (!awaiting[stream])
          bench_fail($sformatf("receiver lost stream %0d packet %0d, got packet %0d", stream, expected[stream], sequence_number));
        return;
      end
      if (random.per_mille(corrupt_per_mille)) begin
        corrupted++;
        nack(stream, ns);
        return;
      end
      model.executed(stream, sequence_number);
      packets_executed++;
      expected[stream]++;
      awaiting[stream] = 0;
      schedule_ack(stream, sequence_number, ns);
    endfunction

    function void nack(int stream, real ns);
      nacks_sent++;
      awaiting[stream] = 1;
      ack_pending[stream] = 0;
      send(ack_message(ACK_NACK, stream, int'(expected[stream])), ns, 0);
    endfunction

    // Nack the next expected packet at once, ahead of the channel. Returns 0
    // when the stream has nothing sent that waits for execution.
    function bit force_nack(int stream, bit drop_current);
      rtb_stream_state st;
      st = model.stream_state[stream];
      if (silent[stream] || st.waiting_restart || st.max_sent < expected[stream])
        return 0;
      if (drop_current && st.in_packet && st.last_sequence == expected[stream])
        discard_current[stream] = 1;
      nacks_sent++;
      awaiting[stream] = 1;
      inject.push_back(ack_message(ACK_NACK, stream, int'(expected[stream])));
      return 1;
    endfunction

    function void tick(real ns);
      for (int s = 0; s < STREAM_SLOTS; s++) begin
        if (ack_pending[s] && ack_due_ns[s] <= ns) begin
          ack_pending[s] = 0;
          send(ack_message(ACK_ACK, s, int'(ack_sequence[s])), ns, 0);
        end
        if (restart_pending[s] > 0 && restart_due_ns[s] <= ns) begin
          restart_pending[s] = 0;
          send(ack_message(ACK_RESTART, s, restart_tag[s]), ns, 0);
        end
      end
    endfunction

    // A restart packet held on the link reaches the receiver now.
    function void deliver_held(int stream, real ns);
      if (held_valid[stream]) begin
        held_valid[stream] = 0;
        packet(stream, 0, 1, held_tag[stream], ns);
      end
    endfunction

    // A restart packet held on the link reaches the receiver now, and the
    // bench sends its restart ack at an edge of its own. Returns the tag.
    function int take_held(int stream);
      held_valid[stream]      = 0;
      expected[stream]        = 1;
      awaiting[stream]        = 0;
      discard_current[stream] = 0;
      ack_pending[stream]     = 0;
      ack_sequence[stream]    = 0;
      return held_tag[stream];
    endfunction

    // The link layer drops the messages in flight when the block's core
    // reset is asserted.
    function void core_reset();
      channel_message.delete();
      channel_due_ns.delete();
      inject.delete();
      timed_message.delete();
      timed_due_ns.delete();
      follow_armed   = 0;
      follow_pending = 0;
    endfunction

    function void follow_write(real ns);
      if (follow_armed) begin
        follow_armed   = 0;
        follow_pending = 1;
        follow_due_ns  = ns + follow_delay_ns;
      end
    endfunction

    // A restart ack carries no reset generation, so none may be in flight
    // when the block is reset.
    function bit restart_in_flight();
      foreach (restart_pending[s])
        if (restart_pending[s] > 0)
          return 1;
      foreach (channel_message[i])
        if (channel_message[i][63:62] == ACK_RESTART)
          return 1;
      return 0;
    endfunction

    function bit next_message(real ns, output logic [63:0] message);
      message = '0;
      if (follow_pending && ns >= follow_due_ns) begin
        follow_pending = 0;
        follow_sent_ns = ns;
        message        = follow_message;
        return 1;
      end
      if (timed_message.size() > 0 && timed_due_ns[0] <= ns) begin
        message = timed_message.pop_front();
        void'(timed_due_ns.pop_front());
        return 1;
      end
      if (inject.size() > 0) begin
        message = inject.pop_front();
        return 1;
      end
      while (channel_message.size() > 0 && channel_due_ns[0] <= ns) begin
        message = channel_message.pop_front();
        void'(channel_due_ns.pop_front());
        if (message[63:62] == ACK_ACK && random.per_mille(lose_ack_per_mille)) begin
          acks_lost++;
          continue;
        end
        return 1;
      end
      return 0;
    endfunction

    // Acks held for one stream go out at once.
    function void release_hold(int stream, real ns);
      hold_ns[stream] = 0;
      if (ack_pending[stream] && ack_due_ns[stream] > ns)
        ack_due_ns[stream] = ns;
    endfunction

    // Acks held by hold_ns go out at once.
    function void release_holds(real ns);
      foreach (hold_ns[s]) begin
        hold_ns[s] = 0;
        if (ack_pending[s] && ack_due_ns[s] > ns)
          ack_due_ns[s] = ns;
      end
    endfunction

    // Acknowledge again what each live stream has executed.
    function void acknowledge_all(real ns);
      for (int s = 0; s < STREAM_SLOTS; s++)
        if (!silent[s] && expected[s] > 1)
          schedule_ack(s, expected[s] - 1, ns);
    endfunction

    function bit idle();
      foreach (ack_pending[s])
        if (ack_pending[s])
          return 0;
      return channel_message.size() == 0 && inject.size() == 0 && timed_message.size() == 0 && !follow_armed && !follow_pending;
    endfunction
  endclass

  // ==========================================================================
  // Traffic source of the transmit engine
  // ==========================================================================

  class rtb_traffic;
    rtb_random random;
    int        stream_list[$];
    int        next_index;
    bit        round_robin;

    // mix, as relative weights
    int        weight_full;
    int        weight_long;
    int        weight_single;
    int        weight_small;
    int        weight_get;
    int        weight_atomic;
    int        weight_request;
    int        weight_ordered;
    int        weight_config_read;
    int        weight_bad_opcode;
    int        weight_bad_stream;
    int        weight_too_long;
    int        weight_small_ignored;
    int        fence_percent;
    int        small_burst;
    int        destinations;
    int        ordered_percent;
    int        put_lengths[$];
    int        length_index;
    int        streams;
    int        config_stream;

    // destinations 0 to destination_span - 1 on every stream, when not 0
    int        destination_span;

    // small put of s, 8-beat put of s + 1, 8-beat put of s, then from s + 1
    bit        small_turns;
    int        turn_step;

    // small-put burst in progress
    int        burst_left;
    int        burst_stream;
    int        burst_destination;
    int        serial;

    function new(rtb_random random);
      this.random = random;
      next_index  = 0;
      round_robin = 1;
      streams     = 16;
      config_stream = 0;
      burst_left  = 0;
      serial      = 0;
      set_full_puts();
    endfunction

    function void set_full_puts();
      weight_full          = 1;
      weight_long          = 0;
      weight_single        = 0;
      weight_small         = 0;
      weight_get           = 0;
      weight_atomic        = 0;
      weight_request       = 0;
      weight_ordered       = 0;
      weight_config_read   = 0;
      weight_bad_opcode    = 0;
      weight_bad_stream    = 0;
      weight_too_long      = 0;
      weight_small_ignored = 0;
      fence_percent        = 0;
      small_burst          = 1;
      destinations         = 1;
      ordered_percent      = 0;
      length_index         = 0;
      destination_span     = 0;
      small_turns          = 0;
      turn_step            = 0;
      put_lengths.delete();
    endfunction

    // Length of the next full put, taken in turn from put_lengths
    function int put_length();
      int length;
      if (put_lengths.size() == 0)
        return 8;
      length = put_lengths[length_index % put_lengths.size()];
      length_index++;
      return length;
    endfunction

    function int pick_stream();
      int stream;
      if (round_robin) begin
        stream = stream_list[next_index % stream_list.size()];
        next_index++;
      end else begin
        stream = stream_list[random.range(0, stream_list.size() - 1)];
      end
      return stream;
    endfunction

    function int destination_of(int stream);
      if (destination_span > 0)
        return random.range(0, destination_span - 1);
      return (stream * 37 + random.range(0, destinations - 1) * 5) & 12'hfff;
    endfunction

    function rtb_request next();
      rtb_request request;
      int total;
      int pick;
      request = new();
      request.fence   = 0;
      request.ordered = 0;
      request.small_flag   = 0;
      request.from_traffic = 1;
      serial++;

      // small puts come in bursts on one stream and destination
      if (burst_left > 0) begin
        burst_left--;
        make(request, OP_PUT, burst_stream, burst_destination, 1);
        request.small_flag = 1;
        request.ordered    = random.chance(4);
        request.beats[0][255:128] = '0;
        return request;
      end

      if (small_turns) begin
        int position;
        int stream;
        position = (turn_step / 3) % stream_list.size();
        stream   = stream_list[position];
        case (turn_step % 3)
          0: begin
            make(request, OP_PUT, stream, -1, 1);
            request.small_flag = 1;
            request.beats[0][255:128] = '0;
          end
          1:       make(request, OP_PUT, stream_list[(position + 1) % stream_list.size()], -1, 8);
          default: make(request, OP_PUT, stream, -1, 8);
        endcase
        turn_step++;
        return request;
      end

      total = weight_full + weight_long + weight_single + weight_small + weight_get + weight_atomic + weight_request + weight_ordered
              + weight_config_read + weight_bad_opcode + weight_bad_stream + weight_too_long + weight_small_ignored;
      pick = random.range(0, total - 1);
      if ((pick -= weight_full) < 0) begin
        make(request, OP_PUT, pick_stream(), -1, put_length());
      end else if ((pick -= weight_long) < 0) begin
        make(request, OP_PUT, pick_stream(), -1, random.range(2, 8));
      end else if ((pick -= weight_single) < 0) begin
        make(request, OP_PUT, pick_stream(), -1, 1);
      end else if ((pick -= weight_small) < 0) begin
        burst_stream      = pick_stream();
        burst_destination = destination_of(burst_stream);
        burst_left        = random.range(0, small_burst - 1);
        make(request, OP_PUT, burst_stream, burst_destination, 1);
        request.small_flag = 1;
        request.beats[0][255:128] = '0;
        if (ordered_percent > 0)
          request.ordered = random.chance(ordered_percent);
      end else if ((pick -= weight_get) < 0) begin
        make(request, OP_GET, pick_stream(), -1, random.range(1, 2));
      end else if ((pick -= weight_atomic) < 0) begin
        make(request, OP_ATOMIC, pick_stream(), -1, random.range(1, 4));
      end else if ((pick -= weight_request) < 0) begin
        int opcodes[3] = '{OP_PUT, OP_GET, OP_ATOMIC};
        make(request, opcodes[random.range(0, 2)], pick_stream(), -1, random.range(1, 8));
      end else if ((pick -= weight_ordered) < 0) begin
        make(request, OP_PUT, pick_stream(), -1, random.range(1, 8));
        request.ordered = 1;
      end else if ((pick -= weight_config_read) < 0) begin
        request = config_request(OP_CONFIG_READ, random.range(0, 9), 0, random.range(0, 31));
        request.from_traffic = 1;
      end else if ((pick -= weight_bad_opcode) < 0) begin
        int codes[3] = '{3, 6, 7};
        make(request, codes[random.range(0, 2)], pick_stream(), -1, random.range(1, 3));
      end else if ((pick -= weight_bad_stream) < 0) begin
        make(request, OP_PUT, random.range(streams, 31), -1, random.range(1, 3));
      end else if ((pick -= weight_too_long) < 0) begin
        make(request, OP_PUT, pick_stream(), -1, random.range(9, 12));
      end else begin
        // small on a request that cannot use it
        if (random.chance(50)) begin
          make(request, OP_PUT, pick_stream(), -1, random.range(2, 4));
        end else begin
          make(request, OP_GET, pick_stream(), -1, 1);
        end
        request.small_flag = 1;
      end
      if (request.opcode <= OP_ATOMIC && random.chance(fence_percent))
        request.fence = 1;
      return request;
    endfunction

    function void make(rtb_request request, int opcode, int stream, int destination, int beats);
      request.opcode      = opcode;
      request.stream      = stream;
      request.destination = destination < 0 ? destination_of(stream) : destination;
      request.beats.delete();
      for (int i = 0; i < beats; i++)
        request.beats.push_back(random.data());
      request.beats[0][63:0]  = '0;
      request.beats[0][95:64] = serial;
    endfunction

    static function rtb_request config_request(int opcode, int address, int value, int stream);
      rtb_request request;
      logic [255:0] beat;
      request = new();
      request.opcode      = opcode;
      request.stream      = stream;
      request.destination = 0;
      request.fence       = 0;
      request.ordered     = 0;
      request.small_flag       = 0;
      beat                = '0;
      beat[7:0]           = 8'(address);
      beat[63:32]         = 32'(value);
      request.beats.push_back(beat);
      return request;
    endfunction
  endclass

endpackage
