// Reference model of the message channels

package mce_ref_model;

  import mce_pkg::*;
  import mce_tb_pkg::*;

  localparam int INBOUND = 0;
  localparam int OUTBOUND = 1;

  typedef struct packed {
    message_t   message;
    logic [1:0] delivery;
    logic       started;
    logic       accepted;
    logic       stale;
  } expected_t;

  // Inbound entries hold the message as the board must see it (local channel),
  // outbound entries as the host must see it (global channel).
  expected_t expected [2][GLOBAL_CHANNELS][$];
  int delivered [2][GLOBAL_CHANNELS];
  int lost [2][GLOBAL_CHANNELS];
  int stale_delivered [GLOBAL_CHANNELS];
  int stale_last_beat [PARTITIONS];
  int host_credit [GLOBAL_CHANNELS];
  int open_at_reset [PARTITIONS];
  int taken_at_release [PARTITIONS];
  int last_tag [2][GLOBAL_CHANNELS];

  // The checks are class methods so that Verilator builds each of them once instead of inlining
  // it at every call.
  class scoreboard;

    static function void model_clear();
      for (int d = 0; d < 2; d++) begin
        for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
          expected[d][g].delete();
          delivered[d][g] = 0;
          lost[d][g] = 0;
        end
      end
      for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
        stale_delivered[g] = 0;
        last_tag[INBOUND][g] = -1;
        last_tag[OUTBOUND][g] = -1;
      end
      for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
        host_credit[g] = HOST_CREDIT_WORDS;
      end
    endfunction

    static function string direction_name(int direction);
      return (direction == INBOUND) ? "inbound" : "outbound";
    endfunction

    // channel numbering
    static function int global_channel(int partition, int channel);
      return partition * CHANNELS + channel;
    endfunction

    static function message_t link_view(message_t message);
      return message_format::with_channel(message, header_channel(message.header) % CHANNELS);
    endfunction

    static function message_t host_view(int partition, message_t message);
      return message_format::with_channel(message, global_channel(partition, header_channel(message.header)));
    endfunction

    // expectations
    static function void expect_inbound(message_t host_message, logic [1:0] delivery);
      expected_t entry;
      entry.message = link_view(host_message);
      entry.delivery = delivery;
      entry.started = 1'b0;
      entry.accepted = 1'b0;
      entry.stale = 1'b0;
      expected[INBOUND][header_channel(host_message.header)].push_back(entry);
    endfunction

    static function void expect_outbound(int partition, message_t link_message, logic [1:0] delivery);
      expected_t entry;
      entry.message = host_view(partition, link_message);
      entry.delivery = delivery;
      entry.started = 1'b1;
      entry.accepted = 1'b1;
      entry.stale = 1'b0;
      expected[OUTBOUND][global_channel(partition, header_channel(link_message.header))].push_back(entry);
    endfunction

    static function void set_delivery(int direction, int channel, int tag, logic [1:0] delivery);
      for (int i = 0; i < expected[direction][channel].size(); i++) begin
        if (header_tag(expected[direction][channel][i].message.header) == tag) begin
          expected[direction][channel][i].delivery = delivery;
        end
      end
    endfunction

    static function void mark_started(int channel, int tag);
      for (int i = expected[INBOUND][channel].size() - 1; i >= 0; i--) begin
        if (header_tag(expected[INBOUND][channel][i].message.header) == tag) begin
          expected[INBOUND][channel][i].started = 1'b1;
          break;
        end
      end
    endfunction

    static function void mark_accepted(int channel, int tag);
      for (int i = expected[INBOUND][channel].size() - 1; i >= 0; i--) begin
        if (header_tag(expected[INBOUND][channel][i].message.header) == tag) begin
          expected[INBOUND][channel][i].started = 1'b1;
          expected[INBOUND][channel][i].accepted = 1'b1;
          break;
        end
      end
    endfunction

    // The host numbers the messages of each channel in order, and a reply carries the tag of the
    // message that it answers, so the tags of one channel must rise on both sides whatever was
    // reset. Tags from 0x8000 up belong to the board's probes, which the list check rejects.
    static function void check_order(int direction, int channel, int tag, string where);
      int ahead;
      if (tag >= 16'h8000) begin
        return;
      end
      if (last_tag[direction][channel] >= 0) begin
        ahead = (tag - last_tag[direction][channel]) & 16'h7FFF;
        if (ahead == 0 || ahead >= 16'h4000) begin
          fail($sformatf("%s: %s message tag 0x%04h of global channel %0d arrived after tag 0x%04h, so it came twice or out of order",
                         where, direction_name(direction), tag, channel, last_tag[direction][channel]));
        end
      end
      last_tag[direction][channel] = tag;
    endfunction

    // Compare one delivered message with the head of its channel list. Lossy and forbidden entries
    // ahead of it count as lost, a firm one ahead of it is a loss or a reordering.
    static function void match(int direction, int channel, message_t got, string where);
      int position;
      expected_t entry;
      check_order(direction, channel, header_tag(got.header), where);
      position = -1;
      for (int i = 0; i < expected[direction][channel].size(); i++) begin
        if (header_tag(expected[direction][channel][i].message.header) == header_tag(got.header)) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("%s: unexpected %s message on global channel %0d (%s), duplicate or never sent",
                       where, direction_name(direction), channel, message_format::describe(got)));
        return;
      end
      for (int i = 0; i < position; i++) begin
        entry = expected[direction][channel].pop_front();
        lost[direction][channel]++;
        if (entry.delivery == FIRM) begin
          fail($sformatf("%s: %s message tag 0x%04h of global channel %0d lost or overtaken by tag 0x%04h",
                         where, direction_name(direction), header_tag(entry.message.header), channel,
                         header_tag(got.header)));
        end
      end
      entry = expected[direction][channel].pop_front();
      delivered[direction][channel]++;
      if (entry.stale) begin
        stale_delivered[channel]++;
        stale_last_beat[channel / CHANNELS] = host_m_beats;
      end
      if (entry.delivery == FORBIDDEN) begin
        fail($sformatf("%s: %s message tag 0x%04h of global channel %0d was dropped by a reset or as unexpected and must not arrive",
                       where, direction_name(direction), header_tag(got.header), channel));
      end
      if (entry.message != got) begin
        fail($sformatf("%s: %s message corrupted on global channel %0d, expected %s, got %s",
                       where, direction_name(direction), channel, message_format::describe(entry.message), message_format::describe(got)));
        for (int k = 0; k < MAX_PAYLOAD_UNITS; k++) begin
          if (entry.message.payload[k] != got.payload[k]) begin
            note($sformatf("  unit %0d expected %08h got %08h", k + 1, entry.message.payload[k], got.payload[k]));
          end
        end
      end
    endfunction

    static function void check_inbound(int partition, message_t link_message);
      match(INBOUND, global_channel(partition, header_channel(link_message.header)), link_message,
            $sformatf("link %0d TX", partition));
    endfunction

    static function void check_outbound(message_t host_message);
      match(OUTBOUND, header_channel(host_message.header), host_message, "m_axis");
    endfunction

    // resets
    // A link reset discards every inbound message of the partition that the top has taken and the
    // board has not, so none of them may arrive later. That includes a message of which only the
    // first beats were taken, because the flush drops the rest of it. A message still in the host's
    // hands may land before or after the flush. Outbound messages may still leave if the packer has
    // started them.
    static function void link_reset(int partition);
      open_at_reset[partition] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int g;
        g = global_channel(partition, c);
        for (int i = 0; i < expected[INBOUND][g].size(); i++) begin
          if (expected[INBOUND][g][i].started && !expected[INBOUND][g][i].accepted) begin
            open_at_reset[partition]++;
          end
          if (expected[INBOUND][g][i].started) begin
            expected[INBOUND][g][i].delivery = FORBIDDEN;
          end else if (expected[INBOUND][g][i].delivery == FIRM) begin
            expected[INBOUND][g][i].delivery = LOSSY;
          end
        end
        for (int i = 0; i < expected[OUTBOUND][g].size(); i++) begin
          expected[OUTBOUND][g][i].stale = 1'b1;
          if (expected[OUTBOUND][g][i].delivery == FIRM) begin
            expected[OUTBOUND][g][i].delivery = LOSSY;
          end
        end
      end
    endfunction

    // The flush outlasts the reset pin by the crossing into clk_core, so a message whose first beat
    // was taken before the release is dropped as well.
    static function void link_release(int partition);
      taken_at_release[partition] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int g;
        g = global_channel(partition, c);
        for (int i = 0; i < expected[INBOUND][g].size(); i++) begin
          if (expected[INBOUND][g][i].started) begin
            expected[INBOUND][g][i].delivery = FORBIDDEN;
            taken_at_release[partition]++;
          end
        end
      end
    endfunction

    // A core reset keeps what the partitions hold, so every message in flight may or may not arrive.
    static function void core_reset();
      for (int d = 0; d < 2; d++) begin
        for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
          for (int i = 0; i < expected[d][g].size(); i++) begin
            if (expected[d][g][i].delivery == FIRM) begin
              expected[d][g][i].delivery = LOSSY;
            end
          end
        end
      end
    endfunction

    // host credit balance
    static function void credit_spend(int channel, int words, bit overrun);
      if (words > host_credit[channel] && !overrun) begin
        fail($sformatf("host model overran credit of global channel %0d", channel));
      end
      host_credit[channel] -= words;
    endfunction

    static function void credit_return(int channel, int words);
      host_credit[channel] += words;
      if (host_credit[channel] > HOST_CREDIT_WORDS) begin
        fail($sformatf("CREDIT of %0d words takes global channel %0d to %0d words, above the FIFO size",
                       words, channel, host_credit[channel]));
        host_credit[channel] = HOST_CREDIT_WORDS;
      end
    endfunction

    static function void credit_restart();
      for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
        host_credit[g] = HOST_CREDIT_WORDS;
      end
    endfunction

    // drain state
    static function int firm_pending();
      int count;
      count = 0;
      for (int d = 0; d < 2; d++) begin
        for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
          for (int i = 0; i < expected[d][g].size(); i++) begin
            if (expected[d][g][i].delivery == FIRM) begin
              count++;
            end
          end
        end
      end
      return count;
    endfunction

    static function int credit_missing();
      int count;
      count = 0;
      for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
        count += HOST_CREDIT_WORDS - host_credit[g];
      end
      return count;
    endfunction

    static function void report_pending();
      for (int d = 0; d < 2; d++) begin
        for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
          int firm;
          firm = 0;
          for (int i = 0; i < expected[d][g].size(); i++) begin
            if (expected[d][g][i].delivery == FIRM) begin
              firm++;
            end
          end
          if (firm > 0) begin
            note($sformatf("  %s global channel %0d: %0d messages missing, first tag 0x%04h",
                           direction_name(d), g, firm, header_tag(expected[d][g][0].message.header)));
          end
        end
      end
      for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
        if (host_credit[g] != HOST_CREDIT_WORDS) begin
          note($sformatf("  host credit of global channel %0d is %0d words", g, host_credit[g]));
        end
      end
    endfunction

    static function int total_delivered(int direction);
      int count;
      count = 0;
      for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
        count += delivered[direction][g];
      end
      return count;
    endfunction

  endclass

endpackage
