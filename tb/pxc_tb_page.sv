// ============================================================================
// pxc_tb_page.sv : connection page and rearrangement engine model
// ============================================================================

`timescale 1ns/1ps

package pxc_tb_page_pkg;

  import pxc_tb_pkg::*;

  typedef enum int {
    CONNECT_OK,
    CONNECT_INPUT_USED,
    CONNECT_OUTPUT_USED,
    CONNECT_STUCK
  } connect_status_t;

  typedef struct {
    connect_status_t status;
    bit              valid;
    int              in_lane;
    int              in_slot;
    int              middle;
    int              moves;
  } result_t;

  // RESULT register image
  function automatic logic [31:0] result_word(result_t r);
    if (!r.valid) return 32'h0;
    return {1'b1, 7'(r.moves), 3'b0, 5'(r.middle), 6'b0, 6'(r.in_slot), 4'(r.in_lane)};
  endfunction

  class connection_page;

    page_word_t words[SLOTS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (words[t]) words[t] = RESET_WORD;
    endfunction

    function void copy_from(connection_page other);
      foreach (words[t]) words[t] = other.words[t];
    endfunction

    function connection_page clone();
      connection_page copy = new();
      copy.copy_from(this);
      return copy;
    endfunction

    function int differing_words(connection_page other);
      int count = 0;
      foreach (words[t]) begin
        if (words[t] !== other.words[t]) count++;
      end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Raw access
    // ------------------------------------------------------------------------

    function logic [31:0] segment(int word, int index);
      return words[word][32*index +: 32];
    endfunction

    function void write_segment(int word, int index, logic [31:0] value);
      words[word][32*index +: 32] = value;
    endfunction

    // ------------------------------------------------------------------------
    // Searches
    // ------------------------------------------------------------------------

    function logic [MIDDLES-1:0] busy_at_input(int in_slot);
      logic [MIDDLES-1:0] busy = '0;
      foreach (words[w]) begin
        logic [MIDDLES-1:0] named = named_middles(words[w]);
        for (int m = 0; m < MIDDLES; m++) begin
          if (named[m] && rd_addr_of(words[w], m) == 6'(in_slot)) busy[m] = 1'b1;
        end
      end
      return busy;
    endfunction

    function int find_busy(int middle, int in_slot);
      foreach (words[w]) begin
        if (rd_addr_of(words[w], middle) == 6'(in_slot) && named_middles(words[w])[middle]) return w;
      end
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // CONNECT
    // ------------------------------------------------------------------------

    function void place(int in_lane, int in_slot, int out_lane, int out_slot, int middle);
      words[in_slot]  = with_in_sel(words[in_slot], middle, 4'(in_lane));
      words[out_slot] = with_rd_addr(words[out_slot], middle, 6'(in_slot));
      words[out_slot] = with_out_sel(words[out_slot], out_lane, 5'(middle));
    endfunction

    // Each search is made before the exchange of its output word, so that it
    // never finds the connection that the step is moving.
    function int chain(int x, int y, int out_slot);
      int exchanges = 0;
      int steps = 0;
      int u = out_slot;
      forever begin
        int v;
        int w;
        if (!named_middles(words[u])[x]) begin
          words[u] = exchange_output(words[u], x, y);
          return exchanges + 1;
        end
        v = int'(rd_addr_of(words[u], x));
        w = find_busy(y, v);
        words[u] = exchange_output(words[u], x, y);
        words[v] = exchange_input(words[v], x, y);
        exchanges += 2;
        steps++;
        if (w < 0) return exchanges;
        if (steps >= SLOTS) return -1;
        u = w;
      end
    endfunction

    function result_t connect(int in_lane, int in_slot, int out_lane, int out_slot);
      result_t            r;
      logic [MIDDLES-1:0] named;
      logic [MIDDLES-1:0] busy;
      logic [MIDDLES-1:0] both;
      r = '{CONNECT_OK, 1'b0, 0, 0, 0, 0};

      if (out_sel_of(words[out_slot], out_lane) < 5'(MIDDLES)) begin
        r.status = CONNECT_OUTPUT_USED;
        return r;
      end
      named = named_middles(words[out_slot]);

      // Idle middles keep a stale in_sel, so only busy middles count
      busy = busy_at_input(in_slot);
      for (int m = 0; m < MIDDLES; m++) begin
        if (busy[m] && in_sel_of(words[in_slot], m) == 4'(in_lane)) begin
          r.status = CONNECT_INPUT_USED;
          return r;
        end
      end

      both = ~busy & ~named;
      if (both != '0) begin
        r.middle = lowest_set(both);
      end else begin
        int x = lowest_set(~busy);
        int y = lowest_set(~named);
        int exchanges;
        if (x < 0 || y < 0) begin
          r.status = CONNECT_STUCK;
          return r;
        end
        exchanges = chain(x, y, out_slot);
        if (exchanges < 0) begin
          r.status = CONNECT_STUCK;
          return r;
        end
        r.middle = x;
        r.moves = exchanges > 127 ? 127 : exchanges;
      end

      place(in_lane, in_slot, out_lane, out_slot, r.middle);
      r.valid = 1'b1;
      r.in_lane = in_lane;
      r.in_slot = in_slot;
      return r;
    endfunction

    // ------------------------------------------------------------------------
    // DISCONNECT and LOOKUP
    // ------------------------------------------------------------------------

    function void disconnect(int out_lane, int out_slot);
      if (out_sel_of(words[out_slot], out_lane) < 5'(MIDDLES)) begin
        words[out_slot] = with_out_sel(words[out_slot], out_lane, 5'(IDLE_SELECT));
      end
    endfunction

    function result_t lookup(int out_lane, int out_slot);
      result_t r;
      int      middle;
      r = '{CONNECT_OK, 1'b0, 0, 0, 0, 0};
      middle = int'(out_sel_of(words[out_slot], out_lane));
      if (middle >= MIDDLES) return r;
      r.valid = 1'b1;
      r.middle = middle;
      r.in_slot = int'(rd_addr_of(words[out_slot], middle));
      r.in_lane = int'(in_sel_of(words[r.in_slot], middle));
      return r;
    endfunction

    // ------------------------------------------------------------------------
    // Data path view
    // ------------------------------------------------------------------------

    // Ingress (lane, slot) whose word egress lane j carries in output slot t,
    // as the fields route it, or -1 for an idle slot
    function void source(int out_lane, int out_slot, output int in_lane, output int in_slot);
      int middle = int'(out_sel_of(words[out_slot], out_lane));
      if (middle >= MIDDLES) begin
        in_lane = -1;
        in_slot = -1;
        return;
      end
      in_slot = int'(rd_addr_of(words[out_slot], middle));
      in_lane = int'(in_sel_of(words[in_slot], middle));
    endfunction

    function int connection_count();
      int count = 0;
      foreach (words[t]) begin
        for (int j = 0; j < LANES; j++) begin
          if (out_sel_of(words[t], j) < 5'(MIDDLES)) count++;
        end
      end
      return count;
    endfunction

  endclass

  // ==========================================================================
  // Page builders
  // ==========================================================================

  // Full map: egress (j, t) is fed from ingress ((j + t) mod 16,
  // (t + 4j + shift) mod 64), a one-to-one map placed by the engine model
  function automatic bit build_full(connection_page page, int shift);
    page.clear();
    for (int t = 0; t < SLOTS; t++) begin
      for (int j = 0; j < LANES; j++) begin
        result_t r = page.connect((j + t) % LANES, (t + 4 * j + shift) % SLOTS, j, t);
        if (!r.valid) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Full map placed raw, in which egress (j, t) is read from middle
  // (j + t) mod 16, so that every egress lane reads every middle somewhere.
  // Output slot t takes input slot (5t + shift) mod 64, one slot to one.
  function automatic void build_rotated(connection_page page, int shift);
    page.clear();
    for (int t = 0; t < SLOTS; t++) begin
      for (int j = 0; j < LANES; j++) begin
        page.place((j + 3 * t + shift) % LANES, (5 * t + shift) % SLOTS, j, t, (j + t) % MIDDLES);
      end
    end
  endfunction

  // Every lane of input slot in_slots[k] goes to output slot out_slots[k]
  function automatic bit build_block(connection_page page, int in_slots[], int out_slots[], int shift);
    foreach (in_slots[k]) begin
      for (int j = 0; j < LANES; j++) begin
        result_t r = page.connect((5 * j + k + shift) % LANES, in_slots[k], j, out_slots[k]);
        if (!r.valid) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A page on which CONNECT (0, 1) to (0, 2) must run an x-y chain of the
  // given number of input steps with x = 0 and y = 1. Middles 2 to 15 are
  // held at input slot 1 and output slot 2, and middle 1 at input slot 1.
  function automatic void build_chain(connection_page page, int steps);
    int out_lane = 1;
    int out_slot = 2;
    page.clear();
    for (int m = 2; m < MIDDLES; m++) page.place(m, 1, m, 2, m);
    page.place(1, 1, 1, 3, 1);
    for (int k = 0; k < steps; k++) begin
      int v = 4 + 2 * k;
      int w = 5 + 2 * k;
      page.place(2, v, out_lane, out_slot, 0);
      page.place(3, v, 4, w, 1);
      out_lane = 5;
      out_slot = w;
    end
  endfunction

  // A damaged page on which CONNECT (0, 1) to (1, 2) runs an x-y chain with
  // x = 0 and y = 1 that never ends. Middle 0 carries two connections from
  // input slot 0, to (0, 2) and (4, 0), and middle 1 reads input slot 0 for
  // (5, 0), so from word 0 the search always finds word 0 again.
  function automatic void build_loop(connection_page page);
    page.clear();
    for (int m = 2; m < MIDDLES; m++) page.place(m, 1, m, 2, m);
    page.place(1, 1, 1, 3, 1);
    page.place(6, 0, 0, 2, 0);
    page.place(6, 0, 4, 0, 0);
    page.place(7, 0, 5, 0, 1);
  endfunction

  // c1 (1, 2) to (1, 0) on middle 0, c2 (1, 1) to (0, 3) on middle 1, and
  // middles 2 to 15 held at output slot 0. CONNECT (0, 1) to (0, 0) must
  // move c1 to middle 1, and a search made after that output exchange
  // would find c1 again.
  function automatic void build_r1(connection_page page);
    page.clear();
    page.place(1, 2, 1, 0, 0);
    page.place(1, 1, 0, 3, 1);
    for (int m = 2; m < MIDDLES; m++) page.place(m, 5, m, 0, m);
  endfunction

endpackage
