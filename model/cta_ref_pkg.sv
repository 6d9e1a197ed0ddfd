package cta_ref_pkg;

  timeunit 1ps;
  timeprecision 1fs;

  // CHANNELS AND POOLS
  localparam int CHANNEL_REQUEST = 0;
  localparam int CHANNEL_RESPONSE = 1;
  localparam int CHANNEL_DATA = 2;
  localparam int CHANNEL_IO = 3;
  localparam int EMPTY = -1;

  localparam int POOL_REQUEST = 16;
  localparam int POOL_DATA = 112;
  localparam int POOL_IO = 32;
  localparam int MESSAGE_SLOTS = 4;
  localparam int CREDIT_DEADLINE = 12;      // core cycles from the fabric handshake to crd_*
  localparam int RETRY_REPEAT = 512;        // core cycles between repeated retry requests
  localparam int TAG_SLACK = 48;            // core cycles from a flit's first beat to its tags: 16 beats in, the crossing, the verdict, 16 out
  localparam int FLIT_BYTES_68 = 68;
  localparam int FLIT_BYTES_256 = 256;
  localparam int NO_WORD = 32'h7fffffff;

  localparam int FLIT_PROTOCOL = 0;
  localparam int FLIT_NULL = 1;

  // Channel of each slot position by format, EMPTY for E
  localparam int FORMAT_CHANNEL [16][4] = '{
    '{EMPTY, EMPTY, EMPTY, EMPTY},
    '{0, 0, 0, 0},
    '{1, 1, 1, 1},
    '{2, 2, 2, 2},
    '{3, 3, 3, 3},
    '{1, 0, EMPTY, EMPTY},
    '{0, 1, EMPTY, EMPTY},
    '{1, 1, 0, 0},
    '{0, 0, 1, 1},
    '{1, 0, 2, 2},
    '{2, 2, 1, 0},
    '{1, 2, 2, 2},
    '{0, 2, 2, 2},
    '{3, 3, 2, 2},
    '{2, 2, 3, 3},
    '{1, 0, 1, 0}
  };

  // ERROR REPORTING
  int unsigned error_count = 0;
  int unsigned error_printed = 0;
  int unsigned error_print_limit = 40;
  bit trace = 1'b0;                         // print wire events

  function automatic void report_error(int port, string text);
    error_count++;
    if (error_printed < error_print_limit) begin
      error_printed++;
      if (port < 0) $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, text);
      else $display("ERROR at %0.3f ns, port %0d: %s", $realtime / 1000.0, port, text);
    end
  endfunction

  function automatic string channel_name(int channel);
    case (channel)
      CHANNEL_REQUEST: return "request";
      CHANNEL_RESPONSE: return "response";
      CHANNEL_DATA: return "data";
      CHANNEL_IO: return "CXL.io";
      default: return "empty";
    endcase
  endfunction

  // CRC TABLES
  bit [15:0] crc16_table [256];
  bit [63:0] crc64_table [256];
  bit crc_tables_ready = 1'b0;

  function automatic void build_crc_tables();
    bit [15:0] value16;
    bit [63:0] value64;
    for (int i = 0; i < 256; i++) begin
      value16 = 16'(i) << 8;
      value64 = 64'(i) << 56;
      for (int b = 0; b < 8; b++) begin
        value16 = value16[15] ? ((value16 << 1) ^ 16'hF053) : (value16 << 1);
        value64 = value64[63] ? ((value64 << 1) ^ 64'h42F0E1EBA9EA3693) : (value64 << 1);
      end
      crc16_table[i] = value16;
      crc64_table[i] = value64;
    end
    crc_tables_ready = 1'b1;
  endfunction

  // Both CRCs run most significant bit first from zero, with no final inversion.
  function automatic bit [15:0] crc16(input bit [7:0] bytes[], input int count);
    bit [15:0] crc;
    if (!crc_tables_ready) build_crc_tables();
    crc = '0;
    for (int i = 0; i < count; i++) crc = (crc << 8) ^ crc16_table[crc[15:8] ^ bytes[i]];
    return crc;
  endfunction

  function automatic bit [63:0] crc64(input bit [7:0] bytes[], input int count);
    bit [63:0] crc;
    if (!crc_tables_ready) build_crc_tables();
    crc = '0;
    for (int i = 0; i < count; i++) crc = (crc << 8) ^ crc64_table[crc[63:56] ^ bytes[i]];
    return crc;
  endfunction

  // Known answers for "123456789": the CRC-64 catalogue value, and bitwise division for the CRC-16
  function automatic void crc_self_check();
    bit [7:0] text[];
    text = new[9];
    foreach (text[i]) text[i] = 8'h31 + 8'(i);
    if (crc16(text, 9) != 16'h3B99 || crc64(text, 9) != 64'h6C40DF5F0B497347)
      report_error(-1, $sformatf("reference CRCs of 123456789 are %04h and %016h", crc16(text, 9), crc64(text, 9)));
  endfunction

  // Verdict of a flit as it appears on the wire
  function automatic bit flit_crc_good(input bit [7:0] bytes[], input bit wide);
    bit [63:0] crc;
    if (wide) begin
      crc = crc64(bytes, 242);
      for (int i = 0; i < 8; i++) if (bytes[242 + i] != crc[8 * i +: 8]) return 1'b0;
    end else begin
      crc = 64'(crc16(bytes, 66));
      if (bytes[66] != crc[7:0] || bytes[67] != crc[15:8]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // FLIT
  class cta_flit;
    bit wide;
    int kind;
    int format;
    int sequence_number;            // absolute count; the header carries it modulo 256
    int epoch;
    bit [127:0] slot [15];
    bit after_training;
    int damage_count;               // transmissions that the link partner damages
    bit [7:0] bytes[];

    // one transmission
    bit corrupt;
    real start_time;                // clk_rx cycles
    real end_time;
    bit accepted;
    int slots_pending;

    function int size();
      return wide ? FLIT_BYTES_256 : FLIT_BYTES_68;
    endfunction

    function int slot_total();
      return wide ? 15 : 4;
    endfunction

    function int slot_channel(int k);
      return FORMAT_CHANNEL[format][k % 4];
    endfunction

    // Slots carried per channel
    function void channel_counts(output int counts[4]);
      foreach (counts[c]) counts[c] = 0;
      if (kind != FLIT_PROTOCOL) return;
      for (int k = 0; k < slot_total(); k++) if (slot_channel(k) != EMPTY) counts[slot_channel(k)]++;
    endfunction

    function void pack();
      bit [15:0] header;
      bit [63:0] crc;
      header = {2'(epoch), 8'(sequence_number), 4'(format), 2'(kind)};
      bytes = new[size()];
      bytes[0] = header[7:0];
      bytes[1] = header[15:8];
      for (int k = 0; k < slot_total(); k++)
        for (int i = 0; i < 16; i++) bytes[2 + 16 * k + i] = slot[k][8 * i +: 8];
      if (wide) begin
        crc = crc64(bytes, 242);
        for (int i = 0; i < 8; i++) bytes[242 + i] = crc[8 * i +: 8];
        for (int i = 250; i < 256; i++) bytes[i] = 8'($urandom);
      end else begin
        crc = 64'(crc16(bytes, 66));
        bytes[66] = crc[7:0];
        bytes[67] = crc[15:8];
      end
    endfunction

    // A new transmission of the same content
    function cta_flit resend();
      cta_flit copy;
      copy = new();
      copy.wide = wide;
      copy.kind = kind;
      copy.format = format;
      copy.sequence_number = sequence_number;
      copy.epoch = epoch;
      copy.slot = slot;
      copy.after_training = after_training;
      copy.damage_count = damage_count;
      copy.pack();
      return copy;
    endfunction

    // One bit flipped inside the bytes the CRC covers
    function void damage();
      int position;
      position = $urandom_range(wide ? 241 : 65, 0);
      bytes[position] ^= 8'(1 << $urandom_range(7, 0));
      corrupt = 1'b1;
    endfunction
  endclass

  // EXPECTED SLOT
  class cta_slot;
    bit [127:0] payload;
    int channel;
    bit eom;
    bit snoop;
    bit [45:0] line;
    int index;                      // acceptance order inside its epoch
    longint order;                  // acceptance order over the whole run
    longint accepted_edge;
    int epoch;
    cta_flit flit;
    int word = NO_WORD;             // fabric word that carried it
    int deadline_word = NO_WORD;    // a later snoop to its line left in this word
  endclass

  // Slots accepted between two port resets
  class cta_epoch;
    int id;
    bit closed;                     // a port reset ended it, so only a prefix may arrive
    bit lost;                       // a block reset emptied the queue
    cta_slot slots[$];
    int requests[$];
    int others[$];
    int request_pointer;
    int other_pointer;
    int message_count [4];
    int delivered [4];
    bit abort_seen [4];
    int highest_delivered = -1;

    function new(int id_value);
      id = id_value;
    endfunction
  endclass

  // REFERENCE MODEL OF ONE PORT, ITS QUEUE AND THE FABRIC
  class cta_ref_port;
    int port;
    int tracker_entries = 48;
    int pool [4];

    // receive state
    int port_epoch;                 // 0 after rst_n, then the epoch of the last crd_init
    int partner_epoch;              // epoch field of the last good flit to arrive
    bit held;                       // in a reset or disabled, so arriving flits are dropped
    bit locked;
    bit replay_wait;
    int expected;                   // E, modulo 256
    int failures_in_row;
    int crc_errors;
    int discards;
    int episode_sequence[$];        // E of every retry episode the port must open
    bit counters_valid = 1'b1;      // cleared where a lost alignment makes the counters uncertain
    bit alignment_lost;

    // fabric side
    cta_epoch epochs[$];
    int epoch_count;
    longint order_count;
    int word_count;
    int abort_count;
    int snoops_behind_response;     // snoops accepted while a response to their line was still queued
    longint longest_return;         // core cycles from handshake to crd_*, over definite frees
    int slots_delivered;
    cta_slot responses_by_line [bit [45:0]][$];
    longint tag_taken [int];        // core edge at which the fabric took the last response of each tag
    longint now;                    // core edge of the current cycle

    // credit return deadlines, per channel: handshake edge, slots, may have been advertised instead
    longint pending_edge [4][$];
    int pending_slots [4][$];
    bit pending_optional [4][$];
    bit credit_suspended;

    function new(int port_number);
      port = port_number;
      pool[CHANNEL_REQUEST] = POOL_REQUEST;
      pool[CHANNEL_RESPONSE] = tracker_entries;
      pool[CHANNEL_DATA] = POOL_DATA;
      pool[CHANNEL_IO] = POOL_IO;
      start_epoch();
    endfunction

    function void set_tracker_entries(int entries);
      tracker_entries = entries;
      pool[CHANNEL_RESPONSE] = entries;
    endfunction

    function void start_epoch();
      cta_epoch epoch;
      epoch = new(epoch_count++);
      epochs.push_back(epoch);
      locked = 1'b0;
      replay_wait = 1'b1;
      expected = 0;
      failures_in_row = 0;
      alignment_lost = 1'b0;
    endfunction

    function cta_epoch current();
      return epochs[epochs.size() - 1];
    endfunction

    // RESETS
    function void port_reset();
      cta_epoch epoch;
      epoch = current();
      epoch.closed = 1'b1;
      start_epoch();
      held = 1'b1;
    endfunction

    // The port reset ends, or the port is enabled again.
    function void resume();
      held = 1'b0;
    endfunction

    function void block_reset();
      foreach (epochs[i]) begin
        epochs[i].closed = 1'b1;
        epochs[i].lost = 1'b1;
      end
      responses_by_line.delete();
      tag_taken.delete();
      for (int c = 0; c < 4; c++) begin
        pending_edge[c].delete();
        pending_slots[c].delete();
        pending_optional[c].delete();
      end
      crc_errors = 0;
      discards = 0;
      episode_sequence.delete();
      port_epoch = 0;
      start_epoch();
      held = 1'b1;
    endfunction

    // RECEIVE SIDE
    // Flits arrive here in wire order, as their first byte is sent.
    function void receive_flit(cta_flit flit);
      bit good;
      int header_kind;
      int sequence_number;
      int flit_epoch;
      int distance;
      good = flit_crc_good(flit.bytes, flit.wide);
      header_kind = int'(flit.bytes[0][1:0]);
      sequence_number = int'({flit.bytes[1][5:0], flit.bytes[0][7:6]});
      flit_epoch = int'(flit.bytes[1][7:6]);
      if (good) partner_epoch = flit_epoch;
      if (held) return;

      // Hunting ends before the first flit sent after training.
      if (!locked) begin
        if (!flit.after_training) return;
        locked = 1'b1;
      end

      if (trace)
        $display("%0.3f ns: port %0d wire flit type %0d sequence %0d format %0d %s%s, E %0d", $realtime / 1000.0, port,
                 header_kind, sequence_number, flit.bytes[0][5:2], good ? "good" : "bad", replay_wait ? " in replay wait" : "", expected);
      if (!good) begin
        crc_errors++;
        failures_in_row++;
        // The port hunts again and drops flits uncounted until it locks, so its counters can't be predicted.
        if (failures_in_row == 4) begin
          alignment_lost = 1'b1;
          counters_valid = 1'b0;
          $display("%0.3f ns: port %0d sent four failing flits in a row and must hunt", $realtime / 1000.0, port);
        end
        if (!replay_wait) begin
          episode_sequence.push_back(expected);
          replay_wait = 1'b1;
        end
        return;
      end
      failures_in_row = 0;
      if (header_kind != FLIT_PROTOCOL) return;
      if (flit_epoch != port_epoch) begin
        discards++;
        return;
      end

      distance = (sequence_number - expected) & 255;
      if (distance == 0) begin
        accept(flit);
        expected = (expected + 1) & 255;
        replay_wait = 1'b0;
      end else begin
        discards++;
        if (!replay_wait && distance < 128) begin
          episode_sequence.push_back(expected);
          replay_wait = 1'b1;
        end
      end
    endfunction

    // Decode from the wire bytes
    function void accept(cta_flit flit);
      cta_epoch epoch;
      cta_slot item;
      int format;
      int channel;
      epoch = current();
      format = int'(flit.bytes[0][5:2]);
      flit.accepted = 1'b1;
      flit.slots_pending = 0;
      for (int k = 0; k < (flit.wide ? 15 : 4); k++) begin
        channel = FORMAT_CHANNEL[format][k % 4];
        if (channel == EMPTY) continue;
        item = new();
        for (int i = 0; i < 16; i++) item.payload[8 * i +: 8] = flit.bytes[2 + 16 * k + i];
        item.channel = channel;
        item.snoop = (channel == CHANNEL_REQUEST) && item.payload[0];
        item.line = item.payload[53:8];
        if (channel == CHANNEL_DATA || channel == CHANNEL_IO) begin
          epoch.message_count[channel]++;
          item.eom = (epoch.message_count[channel] % MESSAGE_SLOTS) == 0;
        end else begin
          item.eom = 1'b1;
        end
        item.index = epoch.slots.size();
        item.order = order_count++;
        item.accepted_edge = now;
        item.epoch = epoch.id;
        item.flit = flit;
        epoch.slots.push_back(item);
        if (channel == CHANNEL_REQUEST) epoch.requests.push_back(item.index);
        else epoch.others.push_back(item.index);
        if (item.snoop && responses_by_line.exists(item.line))
          foreach (responses_by_line[item.line][r])
            if (responses_by_line[item.line][r].word == NO_WORD && !epochs_lost(responses_by_line[item.line][r].epoch)) begin
              snoops_behind_response++;
              break;
            end
        if (channel == CHANNEL_RESPONSE) responses_by_line[item.line].push_back(item);
        flit.slots_pending++;
      end
    endfunction

    // FABRIC SIDE
    // One word taken by the fabric at core edge `handshake`
    function void take_word(bit [511:0] data, bit [63:0] descriptor, longint handshake);
      bit [15:0] field;
      bit [127:0] payload;
      int counts [4];
      int tags [$];
      bit seen_invalid;
      int channel;
      foreach (counts[c]) counts[c] = 0;
      seen_invalid = 1'b0;
      for (int j = 0; j < 4; j++) begin
        field = descriptor[16 * j +: 16];
        payload = data[128 * j +: 128];
        if (!field[0]) begin
          seen_invalid = 1'b1;
          continue;
        end
        if (seen_invalid) report_error(port, $sformatf("word %0d: valid slot at position %0d after an invalid one", word_count, j));
        if (field[15:11] != 0) report_error(port, $sformatf("word %0d position %0d: reserved descriptor bits %b", word_count, j, field[15:11]));
        channel = int'(field[2:1]);
        if (field[4]) begin
          take_abort(channel, field, payload, j);
          continue;
        end
        if (channel == CHANNEL_RESPONSE) begin
          if (int'(field[10:5]) >= tracker_entries)
            report_error(port, $sformatf("word %0d position %0d: response tag %0d beyond %0d entries", word_count, j, field[10:5], tracker_entries));
          foreach (tags[t]) if (tags[t] == int'(field[10:5]))
            report_error(port, $sformatf("word %0d: two responses with tag %0d", word_count, field[10:5]));
          tags.push_back(int'(field[10:5]));
        end else if (field[10:5] != 0) begin
          report_error(port, $sformatf("word %0d position %0d: %s slot with tag %0d", word_count, j, channel_name(channel), field[10:5]));
        end
        counts[channel]++;
        take_slot(channel, field[3], payload, j, int'(field[10:5]), handshake);
      end
      if (!descriptor[0]) report_error(port, $sformatf("word %0d taken with no valid slot", word_count));
      for (int c = 0; c < 4; c++)
        if (counts[c] > 0) begin
          pending_edge[c].push_back(handshake);
          pending_slots[c].push_back(counts[c]);
          pending_optional[c].push_back(credit_suspended);
        end
      word_count++;
    endfunction

    function string describe(int channel, bit [127:0] payload);
      return $sformatf("%s slot %032h", channel_name(channel), payload);
    endfunction

    function string describe_expected();
      string text;
      cta_epoch epoch;
      text = "";
      foreach (epochs[i]) begin
        epoch = epochs[i];
        if (epoch.lost) continue;
        if (epoch.other_pointer < epoch.others.size())
          text = {text, $sformatf(" [epoch %0d next %s #%0d]", epoch.id,
                  describe(epoch.slots[epoch.others[epoch.other_pointer]].channel, epoch.slots[epoch.others[epoch.other_pointer]].payload),
                  epoch.others[epoch.other_pointer])};
        if (epoch.request_pointer < epoch.requests.size())
          text = {text, $sformatf(" [epoch %0d next %s #%0d]", epoch.id,
                  describe(CHANNEL_REQUEST, epoch.slots[epoch.requests[epoch.request_pointer]].payload),
                  epoch.requests[epoch.request_pointer])};
      end
      if (text == "") text = " nothing";
      return text;
    endfunction

    function void take_slot(int channel, bit eom, bit [127:0] payload, int position, int tag, longint handshake);
      cta_epoch epoch;
      cta_slot item;
      int found;
      int head;
      found = -1;
      for (int i = 0; i < epochs.size(); i++) begin
        epoch = epochs[i];
        if (epoch.lost) continue;
        if (channel == CHANNEL_REQUEST) begin
          if (epoch.request_pointer < epoch.requests.size()) begin
            head = epoch.requests[epoch.request_pointer];
            if (epoch.slots[head].payload == payload) begin
              found = i;
              break;
            end
          end
        end else begin
          if (epoch.other_pointer < epoch.others.size()) begin
            head = epoch.others[epoch.other_pointer];
            if (epoch.slots[head].payload == payload && epoch.slots[head].channel == channel) begin
              found = i;
              break;
            end
          end
        end
        if (!epoch.closed) break;
      end
      if (found < 0) begin
        found = locate(channel, payload, head, position);
        if (found < 0) return;
      end

      // Older epochs on this track were cut by their port reset.
      for (int i = 0; i < found; i++) begin
        if (channel == CHANNEL_REQUEST) epochs[i].request_pointer = epochs[i].requests.size();
        else epochs[i].other_pointer = epochs[i].others.size();
      end
      epoch = epochs[found];
      item = epoch.slots[head];
      if (channel == CHANNEL_REQUEST) epoch.request_pointer++;
      else epoch.other_pointer++;
      item.word = word_count;
      epoch.delivered[channel]++;
      if (item.index > epoch.highest_delivered) epoch.highest_delivered = item.index;
      slots_delivered++;
      if (item.flit != null) item.flit.slots_pending--;

      if (eom != item.eom)
        report_error(port, $sformatf("word %0d position %0d: eom %0d on %s, expected %0d", word_count, position, eom, describe(channel, payload), item.eom));
      if (epoch.abort_seen[channel])
        report_error(port, $sformatf("word %0d: %s after the abort slot that closed its channel", word_count, describe(channel, payload)));

      if (channel == CHANNEL_REQUEST) begin
        // A request may be late but never ahead of an earlier slot.
        if (epoch.other_pointer < epoch.others.size() && epoch.others[epoch.other_pointer] < item.index)
          report_error(port, $sformatf("word %0d: request #%0d overtook %s #%0d", word_count, item.index,
                       describe(epoch.slots[epoch.others[epoch.other_pointer]].channel, epoch.slots[epoch.others[epoch.other_pointer]].payload),
                       epoch.others[epoch.other_pointer]));
        for (int i = 0; i < found; i++) epochs[i].other_pointer = epochs[i].others.size();
        if (item.snoop) check_snoop(item);
      end
      if (channel == CHANNEL_RESPONSE && word_count >= item.deadline_word)
        report_error(port, $sformatf("word %0d: response to line %012h left after a later snoop to that line (word %0d)",
                     word_count, item.line, item.deadline_word));

      // A tag is free again only once the fabric has taken the response that held it.
      if (channel == CHANNEL_RESPONSE) begin
        if (tag_taken.exists(tag) && item.accepted_edge + TAG_SLACK < tag_taken[tag])
          report_error(port, $sformatf("word %0d: response tag %0d on a slot accepted at core edge %0d, before the fabric took the last response with that tag at edge %0d",
                       word_count, tag, item.accepted_edge, tag_taken[tag]));
        tag_taken[tag] = handshake;
      end
    endfunction

    // A slot that is no track's head: early, late, damaged or never sent
    function int locate(int channel, bit [127:0] payload, output int head, input int position);
      cta_epoch epoch;
      int track [$];
      int pointer;
      int expected_head;
      head = -1;
      foreach (epochs[i]) begin
        epoch = epochs[i];
        if (epoch.lost) continue;
        track = (channel == CHANNEL_REQUEST) ? epoch.requests : epoch.others;
        pointer = (channel == CHANNEL_REQUEST) ? epoch.request_pointer : epoch.other_pointer;
        for (int k = 0; k < track.size(); k++) begin
          if (epoch.slots[track[k]].payload != payload || epoch.slots[track[k]].channel != channel) continue;
          if (epoch.slots[track[k]].word != NO_WORD) break;
          if (k < pointer) begin
            report_error(port, $sformatf("word %0d position %0d: %s (epoch %0d #%0d) arrived after later slots of its track",
                         word_count, position, describe(channel, payload), epoch.id, track[k]));
            epoch.slots[track[k]].word = word_count;
            return -1;
          end
          expected_head = track[pointer];
          report_error(port, $sformatf("word %0d position %0d: %s (epoch %0d #%0d) arrived ahead of %0d earlier %s slots, the first being %s #%0d",
                       word_count, position, describe(channel, payload), epoch.id, track[k], k - pointer,
                       channel == CHANNEL_REQUEST ? "request" : "non-request",
                       describe(epoch.slots[expected_head].channel, epoch.slots[expected_head].payload), expected_head));
          if (channel == CHANNEL_REQUEST) epoch.request_pointer = k;
          else epoch.other_pointer = k;
          head = track[k];
          return i;
        end
      end
      report_error(port, $sformatf("word %0d position %0d: %s was never accepted or came twice; expected%s",
                   word_count, position, describe(channel, payload), describe_expected()));
      // A damaged copy of a head (at most 32 bits wrong) moves that track on.
      begin
        int nearest;
        int distance;
        nearest = -1;
        distance = 33;
        foreach (epochs[i]) begin
          epoch = epochs[i];
          if (epoch.lost) continue;
          track = (channel == CHANNEL_REQUEST) ? epoch.requests : epoch.others;
          pointer = (channel == CHANNEL_REQUEST) ? epoch.request_pointer : epoch.other_pointer;
          if (pointer >= track.size() || epoch.slots[track[pointer]].channel != channel) continue;
          if ($countones(epoch.slots[track[pointer]].payload ^ payload) < distance) begin
            distance = $countones(epoch.slots[track[pointer]].payload ^ payload);
            nearest = i;
            head = track[pointer];
          end
        end
        return nearest;
      end
    endfunction

    // A snoop leaves in a later word than every earlier response to its line.
    function void check_snoop(cta_slot snoop);
      cta_slot waiting[$];
      cta_slot kept[$];
      if (!responses_by_line.exists(snoop.line)) return;
      waiting = responses_by_line[snoop.line];
      foreach (waiting[i]) begin
        if (epochs_lost(waiting[i].epoch)) continue;
        if (waiting[i].word != NO_WORD && waiting[i].word < word_count) continue;
        kept.push_back(waiting[i]);
        if (waiting[i].order > snoop.order) continue;
        if (waiting[i].word != NO_WORD)
          report_error(port, $sformatf("word %0d: snoop to line %012h in the same word as the earlier response", word_count, snoop.line));
        else if (word_count < waiting[i].deadline_word)
          waiting[i].deadline_word = word_count;
      end
      if (kept.size() == 0) responses_by_line.delete(snoop.line);
      else responses_by_line[snoop.line] = kept;
    endfunction

    function bit epochs_lost(int id);
      foreach (epochs[i]) if (epochs[i].id == id) return epochs[i].lost;
      return 1'b1;
    endfunction

    function void take_abort(int channel, bit [15:0] field, bit [127:0] payload, int position);
      cta_epoch epoch;
      abort_count++;
      if (payload != '0) report_error(port, $sformatf("word %0d position %0d: abort slot with payload %032h", word_count, position, payload));
      if (!field[3]) report_error(port, $sformatf("word %0d position %0d: abort slot without eom", word_count, position));
      if (field[10:5] != 0) report_error(port, $sformatf("word %0d position %0d: abort slot with tag %0d", word_count, position, field[10:5]));
      if (channel != CHANNEL_DATA && channel != CHANNEL_IO) begin
        report_error(port, $sformatf("word %0d position %0d: abort slot on the %s channel", word_count, position, channel_name(channel)));
        return;
      end
      foreach (epochs[i]) begin
        epoch = epochs[i];
        if (epoch.lost || !epoch.closed || epoch.abort_seen[channel]) continue;
        if (epoch.delivered[channel] % MESSAGE_SLOTS == 0) continue;
        epoch.abort_seen[channel] = 1'b1;
        return;
      end
      report_error(port, $sformatf("word %0d position %0d: abort slot on the %s channel with no message cut by a reset",
                   word_count, position, channel_name(channel)));
    endfunction

    // CREDITS
    function void credit_returned(int counts [4], longint handshake);
      int remaining;
      for (int c = 0; c < 4; c++) begin
        if (counts[c] > MESSAGE_SLOTS)
          report_error(port, $sformatf("update returns %0d %s credits, more than one word holds", counts[c], channel_name(c)));
        remaining = counts[c];
        // Frees around an advertisement may have been counted in it, so the definite ones are settled first.
        for (int pass = 0; pass < 2 && remaining > 0; pass++)
          for (int i = 0; i < pending_edge[c].size() && remaining > 0; i++) begin
            if (pending_optional[c][i] != (pass == 1)) continue;
            if (pass == 0 && handshake - pending_edge[c][i] > longest_return) longest_return = handshake - pending_edge[c][i];
            if (pending_slots[c][i] > remaining) begin
              pending_slots[c][i] -= remaining;
              remaining = 0;
            end else begin
              remaining -= pending_slots[c][i];
              pending_edge[c].delete(i);
              pending_slots[c].delete(i);
              pending_optional[c].delete(i);
              i--;
            end
          end
        if (remaining > 0)
          report_error(port, $sformatf("%0d %s credits returned with no slot taken at the fabric", remaining, channel_name(c)));
      end
    endfunction

    // Frees around an initial advertisement may be counted in it instead of being returned.
    function void credit_advertised();
      for (int c = 0; c < 4; c++) for (int i = 0; i < pending_optional[c].size(); i++) pending_optional[c][i] = 1'b1;
      credit_suspended = 1'b0;
    endfunction

    function void credit_suspend();
      credit_suspended = 1'b1;
      for (int c = 0; c < 4; c++) for (int i = 0; i < pending_optional[c].size(); i++) pending_optional[c][i] = 1'b1;
    endfunction

    function void credit_tick(longint handshake);
      now = handshake;
      for (int c = 0; c < 4; c++)
        while (pending_edge[c].size() > 0 && handshake - pending_edge[c][0] > CREDIT_DEADLINE) begin
          if (!pending_optional[c][0])
            report_error(port, $sformatf("%0d %s credits taken at the fabric at core edge %0d not returned by edge %0d",
                         pending_slots[c][0], channel_name(c), pending_edge[c][0], pending_edge[c][0] + CREDIT_DEADLINE));
          pending_edge[c].delete(0);
          pending_slots[c].delete(0);
          pending_optional[c].delete(0);
        end
    endfunction

    function int credits_outstanding();
      int total;
      total = 0;
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < pending_slots[c].size(); i++) if (!pending_optional[c][i]) total += pending_slots[c][i];
      return total;
    endfunction

    function int undelivered();
      cta_epoch epoch;
      int count;
      epoch = current();
      count = 0;
      foreach (epoch.slots[k]) if (epoch.slots[k].word == NO_WORD) count++;
      return count;
    endfunction

    // FINAL CHECKS
    function void final_check();
      cta_epoch epoch;
      int missing;
      foreach (epochs[i]) begin
        epoch = epochs[i];
        if (epoch.lost) continue;
        if (!epoch.closed) begin
          missing = 0;
          foreach (epoch.slots[k]) if (epoch.slots[k].word == NO_WORD) missing++;
          if (missing > 0)
            report_error(port, $sformatf("%0d slots accepted and never delivered; next expected%s", missing, describe_expected()));
          continue;
        end
        // Every slot past the decoder at the reset drains, so a cut epoch delivers a prefix.
        missing = 0;
        foreach (epoch.slots[k])
          if (epoch.slots[k].index < epoch.highest_delivered && epoch.slots[k].word == NO_WORD) missing++;
        if (missing > 0)
          report_error(port, $sformatf("epoch %0d: %0d slots lost ahead of slot #%0d that was delivered", epoch.id, missing, epoch.highest_delivered));
        for (int c = CHANNEL_DATA; c <= CHANNEL_IO; c++)
          if ((epoch.delivered[c] % MESSAGE_SLOTS != 0) != epoch.abort_seen[c])
            report_error(port, $sformatf("epoch %0d: %0d %s slots delivered before the reset, abort slot %s",
                         epoch.id, epoch.delivered[c], channel_name(c), epoch.abort_seen[c] ? "seen" : "missing"));
      end
      if (credits_outstanding() > 0)
        report_error(port, $sformatf("%0d credits taken at the fabric and never returned", credits_outstanding()));
    endfunction
  endclass

endpackage
