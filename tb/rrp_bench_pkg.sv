package rrp_bench;
  import rrp_ref_model::*;

  localparam int VERDICT_LIMIT = 8;          // cycles from acceptance to verdict

  // SCOREBOARD
  class rrp_scoreboard;
    rrp_model model;
    longint now;
    int errors;
    int max_errors = 4;

    rrp_request pending[$];
    rrp_response expected[1024][$];
    rrp_response last_foldable[1024];
    int fold_run[1024];
    longint blocking_end[1024];             // last cycle of the newest read or atomic response sent
    longint pending_end[1024];               // last cycle of the newest packet sent, for messages
    logic [7:0] last_bytes[1024][$];
    int absorbed[1024];

    bit keep_log;
    rrp_response sent[1024][$];
    longint tx_packets;
    longint accepted;
    int waiting;                             // expected packets not yet sent or omitted
    longint slowest_verdict;

    function new();
      model = new;
      core_reset();
    endfunction

    // ERRORS
    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    // RESET
    // The transport, the DMA side and the transmit sink take the core reset too, so everything in flight is lost.
    function void core_reset();
      pending.delete();
      foreach (expected[q]) begin
        expected[q].delete();
        last_foldable[q] = null;
        fold_run[q] = 0;
        blocking_end[q] = -1;
        pending_end[q] = -1;
        last_bytes[q].delete();
        absorbed[q] = 0;
        sent[q].delete();
      end
      waiting = 0;
      tx_packets = 0;
      model.reset();
    endfunction

    // REQUESTS
    function void accept(rrp_request r);
      r.accept_cycle = now;
      accepted++;
      if (last_foldable[r.qpn] != null) begin
        last_foldable[r.qpn].next_request_cycle = now;
        last_foldable[r.qpn] = null;
      end
      r.responses.delete();
      model.judge(r);
      pending.push_back(r);
      foreach (r.responses[i]) begin
        expected[r.qpn].push_back(r.responses[i]);
        waiting++;
        if (r.responses[i].foldable) last_foldable[r.qpn] = r.responses[i];
      end
    endfunction

    // VERDICTS
    function rrp_request verdict(logic [7:0] tag, logic [1:0] verdict_class);
      rrp_request r;
      if (pending.size() == 0) begin
        fail($sformatf("verdict tag %0d class %0d with no request waiting", tag, verdict_class));
        return null;
      end
      r = pending.pop_front();
      foreach (r.responses[i]) r.responses[i].verdict_cycle = now;
      if (tag !== r.tag || verdict_class !== r.verdict) begin
        fail($sformatf("verdict tag %0d class %0d, expected tag %0d class %0d for %s", tag, verdict_class, r.tag, r.verdict, r.describe()));
      end
      if (now - r.accept_cycle > slowest_verdict) slowest_verdict = now - r.accept_cycle;
      if (now - r.accept_cycle > VERDICT_LIMIT) begin
        fail($sformatf("verdict %0d cycles after acceptance for %s", now - r.accept_cycle, r.describe()));
      end
      return r;
    endfunction

    // A late verdict is reported here once, and again with its delay when it comes.
    function void verdict_deadline();
      if (pending.size() == 0) return;
      if (now - pending[0].accept_cycle == VERDICT_LIMIT + 1) begin
        fail($sformatf("no verdict %0d cycles after acceptance of %s", now - pending[0].accept_cycle, pending[0].describe()));
      end
      if (now - pending[0].accept_cycle > 4000) begin
        fail($sformatf("verdict lost for %s", pending[0].describe()));
        void'(pending.pop_front());
      end
    endfunction

    // OMISSIONS
    // An ACK may be missing when a later ACK or NAK replaced it behind a read or atomic response
    // that had not finished when the later request came, or when it was folded into the next request.
    function bit replaceable(rrp_response head, rrp_response next);
      if (next == null) return 0;
      if (next.kind != RESP_HEADER) return 0;
      return blocking_end[head.qpn] < 0 ? 0 : blocking_end[head.qpn] >= next.accept_cycle;
    endfunction

    function bit may_omit(rrp_response head, rrp_response next, output bit by_fold);
      by_fold = 0;
      if (next == null) return 0;
      if (!head.plain_ack || head.kind != RESP_HEADER) return 0;
      if (replaceable(head, next)) return 1;
      // The later request must be in the pipeline when the folded one is judged, so before its verdict.
      if (!head.foldable || head.next_request_cycle < 0) return 0;
      if (head.verdict_cycle < 0 || head.next_request_cycle > head.verdict_cycle) return 0;
      if (head.fold_limit < 2 || fold_run[head.qpn] >= head.fold_limit - 1) return 0;
      by_fold = 1;
      return 1;
    endfunction

    function bit same_bytes(ref logic [7:0] a[$], ref logic [7:0] b[$]);
      if (a.size() != b.size()) return 0;
      foreach (a[i]) if (a[i] !== b[i]) return 0;
      return 1;
    endfunction

    function string difference(ref logic [7:0] got[$], ref logic [7:0] want[$]);
      int first;
      string text;
      first = -1;
      for (int i = 0; i < got.size() && i < want.size(); i++) begin
        if (got[i] !== want[i]) begin
          first = i;
          break;
        end
      end
      text = $sformatf("length %0d (expected %0d)", got.size(), want.size());
      if (first >= 0) text = {text, $sformatf(", first difference at byte %0d: %02h, expected %02h", first, got[first], want[first])};
      text = {text, "\n    got     "};
      for (int i = 0; i < got.size() && i < 24; i++) text = {text, $sformatf("%02h ", got[i])};
      text = {text, "\n    expected"};
      for (int i = 0; i < want.size() && i < 24; i++) text = {text, $sformatf(" %02h", want[i])};
      return text;
    endfunction

    // After a mismatch the packet is matched with a later expected one where it can be, so one
    // missing packet is reported once and not again for every packet behind it.
    function void resynchronize(logic [9:0] qpn, ref logic [7:0] bytes[$]);
      logic [7:0] want[$];
      for (int i = 1; i < expected[qpn].size() && i < 16; i++) begin
        expected[qpn][i].packet_bytes(want);
        if (same_bytes(bytes, want)) begin
          repeat (i + 1) void'(expected[qpn].pop_front());
          waiting -= i + 1;
          fold_run[qpn] = 0;
          last_bytes[qpn] = bytes;
          return;
        end
      end
      void'(expected[qpn].pop_front());
      waiting--;
    endfunction

    // TRANSMITTED PACKETS
    function void packet(logic [9:0] qpn, ref logic [7:0] bytes[$], input longint first_cycle);
      logic [7:0] want[$];
      rrp_response head;
      rrp_response next;
      bit by_fold;
      tx_packets++;
      forever begin
        if (expected[qpn].size() == 0) begin
          if (absorbed[qpn] > 0 && same_bytes(bytes, last_bytes[qpn])) begin
            absorbed[qpn]--;
            return;
          end
          fail($sformatf("unexpected packet on qp %0d: %s", qpn, difference(bytes, bytes)));
          return;
        end
        head = expected[qpn][0];
        next = null;
        if (expected[qpn].size() > 1) next = expected[qpn][1];
        head.packet_bytes(want);
        if (same_bytes(bytes, want)) break;
        if (absorbed[qpn] > 0 && same_bytes(bytes, last_bytes[qpn])) begin
          absorbed[qpn]--;
          return;
        end
        if (!may_omit(head, next, by_fold)) begin
          string context_text;
          context_text = $sformatf("\n    last read or atomic of the qp ended at cycle %0d, last packet at %0d, fold run %0d",
                                   blocking_end[qpn], pending_end[qpn], fold_run[qpn]);
          for (int i = 1; i < expected[qpn].size() && i < 4; i++) context_text = {context_text, "\n    then ", expected[qpn][i].describe()};
          fail($sformatf("packet on qp %0d differs from %s: %s%s", qpn, head.describe(), difference(bytes, want), context_text));
          resynchronize(qpn, bytes);
          return;
        end
        if (by_fold) fold_run[qpn]++;
        waiting--;
        void'(expected[qpn].pop_front());
      end

      // Identical ACKs in a row leave open which one was sent, so the later copies are absorbed.
      // Copies absorbed before stay owed when the packet repeats the last one, since the packet
      // that matched may itself be one of them.
      void'(expected[qpn].pop_front());
      waiting--;
      if (!same_bytes(bytes, last_bytes[qpn])) absorbed[qpn] = 0;
      while (expected[qpn].size() > 0) begin
        rrp_response copy;
        copy = expected[qpn][0];
        copy.packet_bytes(want);
        if (!same_bytes(bytes, want) || !may_omit(head, copy, by_fold)) break;
        void'(expected[qpn].pop_front());
        waiting--;
        absorbed[qpn]++;
        head = copy;
      end
      head.sent_cycle = first_cycle;
      head.end_cycle = now;
      last_bytes[qpn] = bytes;
      fold_run[qpn] = 0;
      if ((head.kind == RESP_READ && head.final_packet) || head.kind == RESP_ATOMIC) blocking_end[qpn] = now;
      pending_end[qpn] = now;
      if (keep_log) sent[qpn].push_back(head);
    endfunction

    // STATUS
    function bit idle();
      return pending.size() == 0 && waiting == 0;
    endfunction

    function int outstanding();
      return pending.size() + waiting;
    endfunction

    function void report_leftovers();
      int shown;
      shown = 0;
      foreach (pending[i]) begin
        if (shown < 6) $display("  no verdict for %s", pending[i].describe());
        shown++;
      end
      foreach (expected[q]) begin
        foreach (expected[q][i]) begin
          if (shown < 12) $display("  not sent: %s", expected[q][i].describe());
          shown++;
        end
      end
    endfunction

    function void clear_log();
      foreach (sent[q]) sent[q].delete();
    endfunction
  endclass

endpackage
