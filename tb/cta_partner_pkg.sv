package cta_partner_pkg;

  timeunit 1ps;
  timeprecision 1fs;

  import cta_ref_pkg::*;

  typedef enum int {
    LINK_DOWN,                      // ignores everything, including crd_init
    LINK_WAIT,                      // sends null flits and waits for crd_init
    LINK_UP
  } link_state_t;

  // TRANSMIT FLIT PACKER AND RETRY BUFFER OF ONE LINK PARTNER
  class cta_partner;
    int port;
    cta_ref_port model;
    bit wide;
    link_state_t state = LINK_DOWN;
    bit streaming;                  // beats leave on every cycle not taken by an idle
    int training_left;
    int training_flits_68 = 44;     // hunt through every boundary after lost beats
    int training_flits_256 = 36;
    bit unseen_reset;               // a reset it did not see may bring a new crd_init while up

    // credits
    int credit [4];
    int pool [4];

    // sequence numbers, counted without wrap
    int next_new;
    int replay_pointer;
    int acked;
    cta_flit buffer[$];             // buffer[i] carries sequence acked + i
    int epoch;                      // taken with crd_init, stamped on every flit
    cta_flit recent[$];             // last acknowledged flits, for duplicates
    cta_flit extra[$];              // duplicates and stale flits, sent outside the sequence
    int unacked_limit = 100;

    // wire
    cta_flit outgoing[$];
    int outgoing_offset;
    int outgoing_total;
    longint cycle;
    int latency;                    // cycles on the link each way
    bit wire_valid[$];
    bit [127:0] wire_data[$];
    cta_flit wire_start[$];         // flit whose first byte is in the beat, or null

    // traffic
    bit auto_traffic;
    bit idle_nulls;                 // null flits when there is nothing else to send
    int formats[$];
    int line_pool = 64;
    int snoop_percent = 50;
    cta_flit directed[$];
    real rate_match_step;
    real rate_match_level;

    // faults
    int damage_left [int];
    int ignore_retries;
    bit ignore_credits;             // directed flits go out with or without credits

    // statistics
    bit measuring;
    cta_flit measured[$];
    int protocol_sent;
    int protocol_since_init;
    int null_sent;
    int replays;
    int credit_stalls;              // null flits sent because no format fitted the credits

    function new(int port_number, cta_ref_port port_model);
      port = port_number;
      model = port_model;
      for (int c = 0; c < 4; c++) pool[c] = port_model.pool[c];
      for (int f = 1; f < 16; f++) formats.push_back(f);
    endfunction

    function void set_pools(int request, int response, int data, int io);
      pool[CHANNEL_REQUEST] = request;
      pool[CHANNEL_RESPONSE] = response;
      pool[CHANNEL_DATA] = data;
      pool[CHANNEL_IO] = io;
    endfunction

    // LINK CONTROL
    // The flit in flight is cut by a PHY reset or a disabled port.
    function void down();
      state = LINK_DOWN;
      streaming = 1'b0;
      outgoing.delete();
      outgoing_offset = 0;
      outgoing_total = 0;
    endfunction

    // After a reset: null flits until crd_init, because after rst_n the port advertises only once it has locked
    function void restart();
      state = LINK_WAIT;
      streaming = 1'b1;
    endfunction

    // Block reset under a running PHY: the byte stream goes on with null flits.
    function void relink(bit accept_init);
      withdraw_unstarted();
      state = accept_init ? LINK_WAIT : LINK_DOWN;
    endfunction

    function void accept_next_init();
      if (state == LINK_DOWN) state = LINK_WAIT;
    endfunction

    // rst_n that the partner does not see: it goes on in its epoch until the next crd_init reaches it
    function void miss_reset();
      if (state == LINK_UP) unseen_reset = 1'b1;
    endfunction

    function bit takes_init();
      return state == LINK_WAIT || (state == LINK_UP && unseen_reset);
    endfunction

    function void withdraw_unstarted();
      int keep;
      keep = (outgoing_offset > 0) ? 1 : 0;
      while (outgoing.size() > keep) begin
        outgoing_total -= outgoing[outgoing.size() - 1].size();
        void'(outgoing.pop_back());
      end
    endfunction

    // CREDIT INTERFACE
    function void initial_credits(int counts [4], int new_epoch, bit expect_full);
      if (state == LINK_DOWN) return;
      if (state == LINK_UP && !unseen_reset) begin
        report_error(port, "second initial advertisement without a reset");
        return;
      end
      unseen_reset = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (counts[c] > pool[c])
          report_error(port, $sformatf("initial advertisement of %0d %s credits, pool is %0d", counts[c], channel_name(c), pool[c]));
        if (expect_full && counts[c] != pool[c])
          report_error(port, $sformatf("initial advertisement of %0d %s credits after a block reset, expected the pool of %0d",
                       counts[c], channel_name(c), pool[c]));
        credit[c] = counts[c];
      end
      epoch = new_epoch;
      next_new = 0;
      acked = 0;
      replay_pointer = 0;
      protocol_since_init = 0;
      buffer.delete();
      recent.delete();
      extra.delete();
      state = LINK_UP;
      streaming = 1'b1;
      training_left = wide ? training_flits_256 : training_flits_68;
    endfunction

    function void credits_returned(int counts [4]);
      if (state != LINK_UP) return;
      for (int c = 0; c < 4; c++) begin
        credit[c] += counts[c];
        if (credit[c] > pool[c])
          report_error(port, $sformatf("%s credits at the partner reach %0d, over the pool of %0d", channel_name(c), credit[c], pool[c]));
      end
    endfunction

    function void acknowledge(int value);
      int target;
      if (state != LINK_UP) return;
      target = acked + ((value - acked) & 255);
      if (target > next_new) begin
        report_error(port, $sformatf("crd_ack_seq %0d acknowledges flits never sent (next is %0d)", value, next_new & 255));
        return;
      end
      while (acked < target) begin
        recent.push_back(buffer.pop_front());
        if (recent.size() > 8) void'(recent.pop_front());
        acked++;
      end
      if (replay_pointer < acked) replay_pointer = acked;
    endfunction

    function void retry(int value);
      int target;
      if (state != LINK_UP) return;
      if (ignore_retries > 0) begin
        ignore_retries--;
        return;
      end
      target = acked + ((value - acked) & 255);
      if (target > next_new) begin
        report_error(port, $sformatf("retry from sequence %0d, which was never sent", value));
        return;
      end
      // Before the first protocol flit the request comes from the replay-wait timer and leaves the preamble alone.
      if (next_new == 0) return;
      withdraw_unstarted();
      replay_pointer = target;
      replays++;
    endfunction

    // Send again the last `count` acknowledged flits, which the port must drop as duplicates
    function void resend_recent(int count);
      for (int i = recent.size() - count; i < recent.size(); i++) if (i >= 0) extra.push_back(recent[i].resend());
    endfunction

    // A flit of the previous epoch that looks like the next one expected, which the port must drop
    function void send_stale();
      cta_flit flit;
      flit = template_flit(3);
      flit.sequence_number = next_new;
      flit.epoch = (epoch + 3) % 4;
      flit.after_training = 1'b1;
      flit.pack();
      extra.push_back(flit);
    endfunction

    // TRAFFIC
    function bit [45:0] random_line();
      return {6'(port), 34'd0, 6'($urandom_range(line_pool - 1, 0))};
    endfunction

    function bit [127:0] random_slot(int channel);
      bit [127:0] value;
      value = {$urandom, $urandom, $urandom, $urandom};
      if (channel == CHANNEL_REQUEST) begin
        value[0] = ($urandom_range(99, 0) < snoop_percent);
        value[53:8] = random_line();
      end else if (channel == CHANNEL_RESPONSE) begin
        value[53:8] = random_line();
      end
      return value;
    endfunction

    function cta_flit template_flit(int format);
      cta_flit flit;
      flit = new();
      flit.wide = wide;
      flit.kind = FLIT_PROTOCOL;
      flit.format = format;
      for (int k = 0; k < flit.slot_total(); k++) flit.slot[k] = random_slot(flit.slot_channel(k));
      return flit;
    endfunction

    // Filler after training may also carry a reserved type, which the port drops like a null flit.
    function cta_flit null_flit(bit reserved = 1'b0);
      cta_flit flit;
      flit = new();
      flit.wide = wide;
      flit.kind = (reserved && $urandom_range(7, 0) == 0) ? $urandom_range(3, 2) : FLIT_NULL;
      flit.epoch = epoch;
      for (int k = 0; k < 15; k++) flit.slot[k] = {$urandom, $urandom, $urandom, $urandom};
      flit.pack();
      return flit;
    endfunction

    function bit credits_cover(cta_flit flit);
      int counts [4];
      flit.channel_counts(counts);
      for (int c = 0; c < 4; c++) if (counts[c] > credit[c]) return 1'b0;
      return 1'b1;
    endfunction

    function cta_flit random_flit();
      cta_flit flit;
      int order[$];
      order = formats;
      order.shuffle();
      foreach (order[i]) begin
        flit = template_flit(order[i]);
        if (credits_cover(flit)) return flit;
      end
      credit_stalls++;
      return null;
    endfunction

    // Send a flit for the first time: sequence number, credits and retry buffer
    function cta_flit first_transmission(cta_flit flit, int damage);
      int counts [4];
      flit.wide = wide;
      flit.sequence_number = next_new;
      flit.epoch = epoch;
      flit.after_training = 1'b1;
      flit.pack();
      flit.channel_counts(counts);
      for (int c = 0; c < 4; c++) credit[c] -= counts[c];
      buffer.push_back(flit);
      if (damage > 0) damage_left[next_new] = damage;
      next_new++;
      replay_pointer = next_new;
      return flit;
    endfunction

    function void damage_if_asked(cta_flit flit);
      if (damage_left.exists(flit.sequence_number) && damage_left[flit.sequence_number] > 0) begin
        damage_left[flit.sequence_number]--;
        flit.damage();
      end
    endfunction

    function void push_wire(cta_flit flit);
      outgoing.push_back(flit);
      outgoing_total += flit.size();
    endfunction

    function bit queue_flit();
      cta_flit flit;
      int damage;
      if (state != LINK_UP || training_left > 0) begin
        if (state == LINK_UP) training_left--;
        push_wire(null_flit());
        return 1'b1;
      end
      if (replay_pointer < next_new) begin
        flit = buffer[replay_pointer - acked].resend();
        replay_pointer++;
        damage_if_asked(flit);
        push_wire(flit);
        return 1'b1;
      end
      if (extra.size() > 0) begin
        push_wire(extra.pop_front());
        return 1'b1;
      end
      if (next_new - acked < unacked_limit) begin
        if (directed.size() > 0) begin
          if (credits_cover(directed[0]) || ignore_credits) begin
            flit = directed.pop_front();
            damage = flit.damage_count;
            flit = first_transmission(flit, damage);
            damage_if_asked(flit);
            push_wire(flit);
            return 1'b1;
          end
        end else if (auto_traffic) begin
          flit = random_flit();
          if (flit != null) begin
            flit = first_transmission(flit, 0);
            push_wire(flit);
            return 1'b1;
          end
        end
      end
      if (auto_traffic || idle_nulls || outgoing_total % 16 != 0) begin
        push_wire(null_flit(1'b1));
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // One clk_rx cycle at the port. The reference model takes each flit as its first beat arrives.
    function void next_beat(output bit valid, output bit [127:0] data);
      cta_flit started;
      send_beat(valid, data, started);
      if (latency > 0) begin
        wire_valid.push_back(valid);
        wire_data.push_back(data);
        wire_start.push_back(started);
        valid = 1'b0;
        started = null;
        if (wire_valid.size() > latency) begin
          valid = wire_valid.pop_front();
          data = wire_data.pop_front();
          started = wire_start.pop_front();
        end
      end
      if (started != null) model.receive_flit(started);
    endfunction

    // One clk_rx cycle at the partner. A beat holds the first byte of one flit at most.
    function void send_beat(output bit valid, output bit [127:0] data, output cta_flit started);
      cta_flit flit;
      cycle++;
      data = {$urandom, $urandom, $urandom, $urandom};
      valid = 1'b0;
      started = null;
      if (!streaming) return;
      if (rate_match_step > 0.0) begin
        rate_match_level += rate_match_step;
        if (rate_match_level >= 1.0) begin
          rate_match_level -= 1.0;
          return;
        end
      end
      while (outgoing_total - outgoing_offset < 16) if (!queue_flit()) break;
      if (outgoing_total - outgoing_offset < 16) return;
      valid = 1'b1;
      for (int i = 0; i < 16; i++) begin
        flit = outgoing[0];
        if (outgoing_offset == 0) begin
          start_flit(flit);
          started = flit;
        end
        data[8 * i +: 8] = flit.bytes[outgoing_offset];
        outgoing_offset++;
        if (outgoing_offset == flit.size()) begin
          flit.end_time = real'(cycle);
          outgoing_total -= flit.size();
          outgoing_offset = 0;
          void'(outgoing.pop_front());
        end
      end
    endfunction

    function void start_flit(cta_flit flit);
      int counts [4];
      int slots;
      flit.start_time = real'(cycle);
      if (flit.kind == FLIT_NULL) begin
        null_sent++;
        return;
      end
      protocol_sent++;
      protocol_since_init++;
      flit.channel_counts(counts);
      slots = counts[0] + counts[1] + counts[2] + counts[3];
      if (measuring && slots > 0) measured.push_back(flit);
    endfunction

    // Rate of flits whose every slot reached the fabric, over the measured window
    function real delivered_gbps(real period_ps);
      real first;
      real last;
      real bytes;
      if (measured.size() == 0) return 0.0;
      first = measured[0].start_time;
      last = measured[measured.size() - 1].end_time;
      bytes = 0.0;
      foreach (measured[i])
        if (measured[i].accepted && measured[i].slots_pending == 0 && !measured[i].corrupt) bytes += real'(measured[i].size());
      return bytes * 8.0 / ((last - first + 1.0) * period_ps / 1000.0);
    endfunction

    function bit idle();
      return replay_pointer >= next_new && directed.size() == 0 && acked == next_new;
    endfunction

    function void final_check();
      if (state != LINK_UP) begin
        report_error(port, "link partner never received its initial advertisement");
        return;
      end
      if (acked != next_new)
        report_error(port, $sformatf("%0d flits sent and never acknowledged (ack %0d, next %0d)", next_new - acked, acked & 255, next_new & 255));
      for (int c = 0; c < 4; c++)
        if (credit[c] != pool[c])
          report_error(port, $sformatf("%s credits at the partner end at %0d, pool is %0d", channel_name(c), credit[c], pool[c]));
    endfunction
  endclass

endpackage
