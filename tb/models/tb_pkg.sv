`timescale 1ns/1ps

package tb_pkg;

  localparam int END_NONE = 0;
  localparam int END_EOP = 1;
  localparam int END_EEP = 2;
  localparam int END_CUT = 3;

  // a packet as sent or as received; uncertain marks a packet that was on the wire around a link
  // reset, so it may arrive cut after its first sure bytes, or, when maybe_lost, not at all
  class packet;
    byte unsigned data[$];
    int endm = END_EOP;
    int sure = 0;
    bit uncertain = 0;
    bit maybe_lost = 0;
    int port = 0;
    realtime sent_time = 0;
    bit opens_run = 0;
    bit arrived = 0;

    function string describe();
      return $sformatf("port %0d, %0d bytes, end %0d, sure %0d%s%s", port, data.size(), endm, sure,
                       uncertain ? ", uncertain" : "", maybe_lost ? ", may be lost" : "");
    endfunction
  endclass

  // a receiver that ends a packet because of a link error marks it EEP, so a recorder shows a cut
  // packet as EEP; cut_is_eep accepts that
  function automatic bit packet_matches(packet sent, packet got, bit cut_is_eep);
    int n;
    bit got_cut = got.endm == END_CUT || (cut_is_eep && got.endm == END_EEP && (sent.uncertain || sent.endm == END_CUT));
    if (got_cut) begin
      if (!(sent.uncertain || sent.endm == END_CUT)) return 0;
      if (got.data.size() < sent.sure || got.data.size() > sent.data.size() + 1) return 0;
      n = sent.sure < got.data.size() ? sent.sure : got.data.size();
      for (int i = 0; i < n; i++) if (sent.data[i] != got.data[i]) return 0;
      return 1;
    end
    if (sent.endm == END_CUT || sent.endm != got.endm || sent.data.size() != got.data.size()) return 0;
    foreach (sent.data[i]) if (sent.data[i] != got.data[i]) return 0;
    return 1;
  endfunction

  // in-order comparison: no loss except of packets marked maybe_lost, no duplicate, no extra. Where the
  // recording has a gap, up to max_gaps runs of sent packets may be missing as a whole; a run ends at the
  // next sent packet that matches the one received exactly
  function automatic int compare_packets(string what, packet sent[$], packet got[$], bit cut_is_eep,
                                         output int matched, output int lost, input int max_gaps = 0);
    int mismatches = 0;
    int g = 0;
    int gaps_used = 0;
    int skip_until = -1;
    matched = 0;
    lost = 0;
    foreach (sent[i]) begin
      bit later_exact = 0;
      if (i < skip_until) begin
        lost++;
        continue;
      end
      // nested tests, because a simulator may evaluate both sides of && when the right one has no side effect
      if (gaps_used < max_gaps && g < got.size() && !sent[i].maybe_lost) begin
        if (!packet_matches(sent[i], got[g], cut_is_eep))
          for (int j = i + 1; j < sent.size(); j++)
            if (packet_matches(sent[j], got[g], 0)) begin
              $display("%s: sent packets %0d to %0d missing at a gap", what, i, j - 1);
              gaps_used++;
              skip_until = j;
              break;
            end
      end
      if (i < skip_until) begin
        lost++;
        continue;
      end
      // a packet that may be lost with nothing sure in it matches any short EEP packet, so it is passed over
      // when the packet received matches a later one exactly and only possible losses lie between
      if (sent[i].maybe_lost && g < got.size())
        for (int j = i + 1; j < sent.size(); j++) begin
          if (!sent[j].uncertain && packet_matches(sent[j], got[g], 0)) begin
            later_exact = 1;
            break;
          end
          if (!sent[j].maybe_lost) break;
        end
      if (!later_exact && g < got.size()) begin
        if (packet_matches(sent[i], got[g], cut_is_eep)) begin
          sent[i].arrived = 1;
          matched++;
          g++;
          continue;
        end
      end
      if (later_exact || sent[i].maybe_lost) lost++;
      else begin
        mismatches++;
        if (mismatches <= 5) begin
          if (g < got.size())
            $display("%s: sent packet %0d (%s) does not match received packet %0d (%s)", what, i,
                     sent[i].describe(), g, got[g].describe());
          else $display("%s: sent packet %0d (%s) never arrived", what, i, sent[i].describe());
        end
        if (g < got.size()) g++;
      end
    end
    if (g < got.size()) begin
      mismatches += got.size() - g;
      $display("%s: %0d received packets beyond those sent, first %s", what, got.size() - g, got[g].describe());
    end
    return mismatches;
  endfunction

endpackage
