  // packets cut on platform port 7 by a link drop

  localparam byte unsigned DESTINATION_RESET = 8'h20;

  task automatic send_command(int p, byte unsigned code, int address, int count, output byte unsigned id);
    packet c = new();
    id = transaction;
    transaction++;
    c.data = command_packet(code, id, address, count, '{});
    c.endm = END_EOP;
    to_send[p].push_back(c);
  endtask

  task automatic wait_reply(int p, real timeout, output packet r);
    realtime limit = $realtime + timeout;
    r = null;
    while (replies[p].size() == 0 && $realtime < limit) #500;
    if (replies[p].size() > 0) r = replies[p].pop_front();
  endtask

  function automatic string show(packet r, int most = 16);
    string text;
    if (r == null) return "nothing";
    text = $sformatf("%0d bytes, end %0d:", r.data.size(), r.endm);
    foreach (r.data[i]) if (i < most) text = {text, $sformatf(" %02h", r.data[i])};
    if (r.data.size() > most) text = {text, " ..."};
    return text;
  endfunction

  // got holds the first bytes of full, or all of them when whole is set
  function automatic bit same_start(packet got, packet full, bit whole);
    if (got == null || full == null || got.data.size() > full.data.size()) return 0;
    if (whole && (got.data.size() != full.data.size() || got.endm != full.endm)) return 0;
    foreach (got.data[i]) if (got.data[i] != full.data[i]) return 0;
    return 1;
  endfunction

  task automatic wait_link_back(int p, int unsigned resets, real timeout, output bit ok);
    realtime limit = $realtime + timeout;
    while ((peer_resets[p] == resets || !peer_run[p]) && $realtime < limit) #500;
    ok = peer_resets[p] != resets && peer_run[p];
  endtask

  // EXECUTED, REPLIES, CRC_ERRORS, REJECTED and DROPPED of port 7, CUT of platform transmitter 1 and
  // DISCONNECT_ERRORS of codec 7, all read through port 6
  task automatic read_port7_counters(output int unsigned values[7], output bit ok);
    int status;
    int unsigned rdata[$];
    command(6, 8'h01, 16'h0006, 10, '{}, status, rdata);
    ok = status == 0 && rdata.size() == 10;
    for (int i = 0; i < 5; i++) values[i] = ok ? rdata[2 * i + 1] : 32'hDEAD_BEEF;
    reg_read(6, 16'h2304, values[5], status);
    ok &= status == 0;
    reg_read(6, 16'h0F02, values[6], status);
    ok &= status == 0;
  endtask

  // a 16-register read on port 7 whose 73-byte reply is longer than the 56 characters of credit, cut once the
  // peer holds 11 of its characters, then IDENTITY on the same port once the link is back in Run
  task automatic cut_reply_test(bit by_disconnect);
    string how = by_disconnect ? "a disconnect by the peer" : "a port reset";
    int unsigned counts_before[7], counts_after[7], rise[7];
    bit read_before, read_after;
    bytes_t head;
    int unsigned resets, value;
    int status;
    byte unsigned long_id, identity_id, next_id;
    packet r;
    packet expected = new();
    realtime limit;
    bit ok;

    read_port7_counters(counts_before, read_before);
    replies[7].delete();

    send_command(7, 8'h01, 16'h0800, 16, long_id);
    limit = $realtime + 100_000.0;
    while (port[7].peer.rx_in_progress() < 11 && $realtime < limit) #10;
    check(port[7].peer.rx_in_progress() >= 11,
          $sformatf("%s: the 16-register reply under way on port 7 (%0d characters received)", how,
                    port[7].peer.rx_in_progress()));

    // +break=cut leaves the link up, so that the checks of the cut are seen to fail
    resets = peer_resets[7];
    peer_expect[7] = 1;
    if (break_test != "cut") begin
      if (by_disconnect) port[7].peer.disconnect(3000.0);
      else begin
        reg_write(6, 16'h0005, 32'h0000_8000, status);
        check(status == 0, "port reset of port 7 written to CONTROL through port 6");
      end
    end
    wait_link_back(7, resets, 300_000.0, ok);
    check(ok, $sformatf("%s: port 7 back in Run by the exchange of silence", how));
    #5_000;
    peer_expect[7] = 0;
    reg_read(6, 16'h0F01, value, status);
    check(status == 0 && value[2:0] == 3'd5, $sformatf("%s: codec 7 STATUS shows Run (%08h)", how, value));

    // the cut reply: its header and the CONTROL value of codec 0 as sent, nothing after the cut
    head = '{DESTINATION_RESET, PROTOCOL, 8'h81, long_id, 8'h00, 8'h08, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h07};
    r = replies[7].size() > 0 ? replies[7].pop_front() : null;
    ok = r != null && r.endm == END_CUT && r.data.size() >= 11 && r.data.size() < 73 && replies[7].size() == 0;
    if (ok) foreach (head[i]) if (i < r.data.size() && r.data[i] != head[i]) ok = 0;
    check(ok, $sformatf("%s: the 16-register reply arrives cut and alone (%s)", how, show(r)));

    send_command(7, 8'h01, 16'h0000, 1, identity_id);
    wait_reply(7, 100_000.0, r);
    expected.data = '{DESTINATION_RESET, PROTOCOL, 8'h81, identity_id, 8'h00, 8'h00, 8'h00, 8'h01,
                      8'h53, 8'h53, 8'h52, 8'h01};
    expected.data.push_back(crc8(expected.data, expected.data.size()));
    expected.endm = END_EOP;
    check(same_start(r, expected, 1),
          $sformatf("%s: the IDENTITY read on port 7 is answered whole (%s)", how, show(r)));

    send_command(7, 8'h01, 16'h0000, 1, next_id);
    wait_reply(7, 100_000.0, r);
    expected.data[3] = next_id;
    expected.data[12] = crc8(expected.data, 12);
    check(same_start(r, expected, 1) && replies[7].size() == 0,
          $sformatf("%s: the next IDENTITY read on port 7 is answered whole (%s)", how, show(r)));

    read_port7_counters(counts_after, read_after);
    ok = read_before && read_after;
    for (int i = 0; i < 7; i++) rise[i] = counts_after[i] - counts_before[i];
    check(ok && rise[0][15:0] == 3 && rise[1][15:0] == 3,
          $sformatf("%s: EXECUTED and REPLIES of port 7 count the three commands (%0d, %0d)", how, rise[0][15:0],
                    rise[1][15:0]));
    check(ok && rise[2] == 0 && rise[3] == 0 && rise[4] == 0,
          $sformatf("%s: no CRC error, rejection or drop on port 7", how));
    check(ok && rise[5] == 1,
          $sformatf("%s: CUT of platform transmitter 1 counts the cut reply alone (%0d)", how, rise[5]));
    check(ok && rise[6][7:0] == (by_disconnect ? 1 : 0),
          $sformatf("%s: DISCONNECT_ERRORS of codec 7 rose by %0d", how, rise[6][7:0]));
  endtask

  // the playback packets of the recorded sectors in record order, as the interface page lays them out
  function automatic void playback_segments(output packet segments[$]);
    sector ordered[longint unsigned];
    segments.delete();
    foreach (recorded_pages.by_order[key]) ordered[key & 64'h00FF_FFFF_FFFF_FFFF] = recorded_pages.by_order[key];
    foreach (ordered[key]) begin
      sector s = ordered[key];
      int offset = 0;
      while (s.used - offset >= 2) begin
        int length = s.data[offset] | ((int'(s.data[offset + 1]) & 3) << 8);
        int marker = s.data[offset + 1] >> 6;
        packet x = new();
        if (offset + 2 + length > s.used) length = s.used - offset - 2;
        x.port = s.port;
        x.data = '{DESTINATION_RESET, PROTOCOL, TYPE_PLAYBACK, byte'(s.port), byte'(marker | ((s.flags & 1) << 2)),
                   byte'(s.seq >> 24), byte'(s.seq >> 16), byte'(s.seq >> 8), byte'(s.seq),
                   byte'(offset >> 8), byte'(offset), byte'(s.time_code),
                   byte'(s.sub_time >> 16), byte'(s.sub_time >> 8), byte'(s.sub_time)};
        for (int i = 0; i < length; i++) x.data.push_back(s.data[offset + 2 + i]);
        x.endm = END_EOP;
        segments.push_back(x);
        offset += 2 + length;
      end
    end
  endfunction

  // stream 1 plays the recording on port 7, and the peer stops its line 30 characters into a playback packet
  // of at least 115 characters, so the recorder is still sending it when it sees the disconnect
  task automatic cut_playback_test();
    int status, sectors;
    int unsigned cut_before, cut_after, received_before, resets;
    int status_before, status_after;
    int target = -1;
    int matched = 0;
    int first_miss = -1;
    int next;
    int extra = 0;
    packet expected[$];
    packet whole[$];
    packet cut[$];
    realtime limit;
    bit ok;

    reg_write(6, 16'h0100, 1, status);
    check(status == 0, "record enabled");
    for (int p = 0; p < 6; p++) send_random(p, 5, 200, 900);
    wait_sent(5_000_000.0);
    reg_write(6, 16'h0101, 1, status);
    check(status == 0, "flush command accepted");
    wait_recorded_check(10_000_000.0);
    check_recording("record before the cut playback", sectors);

    playback_segments(expected);
    for (int i = 2; i < expected.size() && target < 0; i++) if (expected[i].data.size() >= 115) target = i;
    check(target >= 0,
          $sformatf("%0d playback packets expected, packet %0d chosen to be cut", expected.size(), target));
    if (target < 0) return;

    reg_read(6, 16'h2304, cut_before, status_before);
    playback[7].delete();
    received_before = port[7].peer.rx_packet_count;
    reg_write(6, 16'h0108, 1, status);
    check(status == 0, "playback stream 1 started from the oldest page");

    limit = $realtime + 20_000_000.0;
    while (port[7].peer.rx_packet_count - received_before < target
           || (port[7].peer.rx_packet_count - received_before == target && port[7].peer.rx_in_progress() < 30)) begin
      if ($realtime > limit) break;
      #10;
    end
    check(port[7].peer.rx_packet_count - received_before == target && port[7].peer.rx_in_progress() >= 30,
          $sformatf("playback packet %0d under way on port 7 (%0d packets before it, %0d characters)", target,
                    port[7].peer.rx_packet_count - received_before, port[7].peer.rx_in_progress()));

    resets = peer_resets[7];
    peer_expect[7] = 1;
    if (break_test != "cut") port[7].peer.disconnect(3000.0);
    wait_link_back(7, resets, 300_000.0, ok);
    check(ok, "port 7 back in Run after the disconnect in mid-playback");
    #5_000;
    peer_expect[7] = 0;

    wait_playback(200_000.0, 20_000_000.0);
    reg_write(6, 16'h0108, 4, status);
    reg_read(6, 16'h2304, cut_after, status_after);

    foreach (playback[7][i])
      if (playback[7][i].endm == END_CUT) cut.push_back(playback[7][i]);
      else whole.push_back(playback[7][i]);
    playback[7].delete();

    check(cut.size() == 1 && whole.size() >= target && same_start(cut[0], expected[target], 0)
          && cut[0].data.size() < expected[target].data.size(),
          $sformatf("one playback packet cut, packet %0d of %0d characters: %s", target,
                    expected[target].data.size(), cut.size() > 0 ? show(cut[0]) : "none cut"));
    for (int i = 0; i < target && i < whole.size(); i++)
      if (same_start(whole[i], expected[i], 1)) matched++;
      else if (first_miss < 0) first_miss = i;
    check(matched == target && whole.size() >= target,
          $sformatf("the %0d packets before the cut one arrive whole in record order (%0d match, first miss %0d)",
                    target, matched, first_miss));

    check(whole.size() > target && target + 1 < expected.size() && same_start(whole[target], expected[target + 1], 1),
          $sformatf("the segment after the cut one comes next once port 7 is back in Run: expected %s, received %s",
                    target + 1 < expected.size() ? show(expected[target + 1]) : "none",
                    whole.size() > target ? show(whole[target]) : "nothing"));

    // each expected packet is searched for from the last one found on, so that a packet missing or added in
    // the middle does not hide those after it
    matched = 0;
    first_miss = -1;
    next = target;
    for (int i = target + 1; i < expected.size(); i++) begin
      int found = -1;
      for (int j = next; j < whole.size() && found < 0; j++) if (same_start(whole[j], expected[i], 1)) found = j;
      if (found >= 0) begin
        extra += found - next;
        matched++;
        next = found + 1;
      end else if (first_miss < 0) first_miss = i;
    end
    extra += whole.size() - next;
    check(matched == expected.size() - target - 1 && extra == 0,
          $sformatf("every segment after the cut one arrives in record order: %0d of %0d, first missing %0d, %0d other",
                    matched, expected.size() - target - 1, first_miss, extra));
    check(status_before == 0 && status_after == 0 && cut_after - cut_before == 1,
          $sformatf("CUT of platform transmitter 1 counts the cut playback packet alone (%0d)",
                    cut_after - cut_before));
  endtask

  task automatic cut_test();
    cut_reply_test(0);
    cut_reply_test(1);
    cut_playback_test();
  endtask
