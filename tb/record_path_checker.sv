package record_path_events;
  longint commit [$];
  longint path_free [$];
  int     following_beats = 15;
endpackage

// REFINEMENT MERGE SIDE
module record_path_merge_probe #(
  parameter int LANES = 4
) (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic cf_valid,
  input logic cf_ready,
  input logic cf_last,
  input logic ev_commit
);
  import record_path_events::*;

  longint cycle;

  initial begin
    cycle = 0;
    following_beats = 64 / LANES - 1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && !clear) begin
      if (ev_commit)
        commit.push_back(cycle + 1);
      if (cf_valid && cf_ready && cf_last)
        path_free.push_back(cycle + 1);
    end
  end
endmodule

// PAGE MANAGER SIDE
module record_path_checker #(
  parameter int BOUND = 9
) (
  input logic clk,
  input logic rst_n,
  input logic record_clear,
  input logic route_final,
  input logic rec_valid,
  input logic rec_ready,
  input logic rec_last,
  input logic pk_valid,
  input logic pk_ready,
  input logic pk_last
);
  import record_path_events::*;

  // A block's path starts in the cycle after the last of three events: its map word taken by the
  // unpacker, its events committed, and the previous block's last beat sent by the unpacker. The map
  // word is read ahead for the decoder, so the path proper starts with the words after it. The
  // block's beats then follow one a cycle, so the latency is the time to its last packed word less
  // the beats after the first.
  // Blocks whose record waited for a word, or during which a packed word was refused, are left out,
  // as these waits belong to the page buffers and the page link.
  longint cycle;
  longint record_start [$];
  longint record_starved [$];     // last cycle the block's record waited for a word
  longint packer_held;            // last cycle a packed word was refused
  int     packed_words;
  logic   record_open;
  int     checked;
  int     contended;
  int     worst;
  logic   final_seen;

  task automatic restart();
    record_start.delete();
    record_starved.delete();
    commit.delete();
    path_free.delete();
    path_free.push_back(cycle);
    record_open = 1'b0;
    packer_held = -1;
    packed_words = 0;
  endtask

  initial begin
    cycle = 0;
    checked = 0;
    contended = 0;
    worst = 0;
    final_seen = 1'b0;
    restart();
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n || record_clear) begin
      restart();
    end else begin
      // RECORD WORDS
      if (!route_final && rec_valid && rec_ready) begin
        if (!record_open) begin
          record_start.push_back(cycle + 1);
          record_starved.push_back(-1);
        end
        record_open = !rec_last;
      end else if (!route_final && record_open && !rec_valid && rec_ready) begin
        record_starved[record_starved.size() - 1] = cycle;
      end

      if (pk_valid && !pk_ready)
        packer_held = cycle;
      if (pk_valid && pk_ready)
        packed_words++;

      // LAST PACKED WORD
      if (pk_valid && pk_ready && pk_last) begin
        longint start;
        int latency;

        if (record_start.size() == 0 || commit.size() == 0 || path_free.size() == 0)
          $error("record path: a packed record left with no record, events or beats of its own in flight");
        start = record_start[0];
        start = commit[0] > start ? commit[0] : start;
        start = path_free[0] > start ? path_free[0] : start;
        latency = int'(cycle - start) - following_beats;
        if (record_starved[0] >= 0 || packer_held >= start) begin
          contended++;
        end else begin
          checked++;
          worst = latency > worst ? latency : worst;
          assert (latency <= BOUND)
          else $error("record path: a block of %0d packed words started at cycle %0d took %0d cycles of latency, bound %0d",
                      packed_words, start, latency, BOUND);
        end
        void'(record_start.pop_front());
        void'(record_starved.pop_front());
        void'(commit.pop_front());
        void'(path_free.pop_front());
        packed_words = 0;
      end
    end

    // IMAGE SUMMARY
    if (rst_n && route_final && !final_seen && checked + contended > 0) begin
      $display("record path: %0d blocks without contention, worst latency %0d cycles (bound %0d), %0d blocks with contention",
               checked, worst, BOUND, contended);
      checked = 0;
      contended = 0;
      worst = 0;
    end
    final_seen = rst_n && route_final;
  end
endmodule

// BINDS
// Both halves are bound into the units by their ports and meet in the package. A flat netlist has no
// such units, so there the binds leave the bench unchanged.
bind refine_merge record_path_merge_probe #(
  .LANES(LANES)
) u_record_path_merge_probe (
  .clk(clk),
  .rst_n(rst_n),
  .clear(clear),
  .cf_valid(cf_valid),
  .cf_ready(cf_ready),
  .cf_last(cf_last),
  .ev_commit(ev_commit)
);

bind page_manager record_path_checker u_record_path_checker (
  .clk(clk),
  .rst_n(rst_n),
  .record_clear(record_clear),
  .route_final(route_final),
  .rec_valid(rec_valid),
  .rec_ready(rec_ready),
  .rec_last(rec_last),
  .pk_valid(pk_valid),
  .pk_ready(pk_ready),
  .pk_last(pk_last)
);
