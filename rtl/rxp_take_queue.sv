// Buffer takes of the packet stream, from their first beat to the split, in stream order.
module rxp_take_queue
  import rxp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // NEW TAKES FROM INGRESS
  input  logic                      request_valid,
  input  logic                      request_first,
  input  logic [QUEUE_BITS-1:0]     request_queue,
  output logic                      request_open,   // a new take would be issued this cycle
  output logic [1:0]                request_entry,

  // ISSUE INTO THE STATE PIPELINE
  output logic                      issue_waiting,  // an entry waits for issue, from registers
  output logic                      issue_fresh,    // a new take from the port, late in the cycle
  output logic                      issue_first,
  output logic [QUEUE_BITS-1:0]     issue_queue,
  output logic [1:0]                issue_entry,
  input  logic                      issue_grant,    // for the waiting entry

  // S3 OUTCOME
  input  logic                      outcome_valid,
  input  logic                      outcome_pause,
  input  logic [1:0]                outcome_entry,

  // S4 RESULT
  input  logic                      result_valid,
  input  logic [1:0]                result_entry,
  input  logic                      result_taken,
  input  logic [DESC_BITS-1:0]      result_desc,

  // OLDEST TAKE, FOR THE SPLIT
  output logic                      head_done,
  output logic                      head_taken,
  output logic [QUEUE_BITS-1:0]     head_queue,
  output logic [DESC_BITS-1:0]      head_desc,
  input  logic                      consume
);

  // A take holds its entry for six cycles from the port to the split, and first beats come every
  // second cycle, so three entries are busy at full rate and the fourth absorbs a stall at the split.
  localparam int ENTRIES = 4;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_WAIT,
    ENTRY_FLIGHT,
    ENTRY_RESOLVED,
    ENTRY_DONE
  } entry_state_t;

  entry_state_t          state [ENTRIES];
  logic                  first [ENTRIES];
  logic                  taken [ENTRIES];
  logic [QUEUE_BITS-1:0] queue [ENTRIES];
  logic [DESC_BITS-1:0]  desc [ENTRIES];

  // Pointers are one-hot.
  logic [ENTRIES-1:0] alloc_pointer;
  logic [ENTRIES-1:0] issue_pointer;
  logic [ENTRIES-1:0] consume_pointer;
  logic               retry_mode;

  function automatic logic [ENTRIES-1:0] advance(input logic [ENTRIES-1:0] pointer);
    return {pointer[ENTRIES-2:0], pointer[ENTRIES-1]};
  endfunction

  function automatic logic [1:0] index_of(input logic [ENTRIES-1:0] pointer);
    logic [1:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pointer[entry]) begin
        index = 2'(entry);
      end
    end
    return index;
  endfunction

  // POINTED ENTRIES
  logic                  issue_wait;
  logic                  issue_entry_first;
  logic [QUEUE_BITS-1:0] issue_entry_queue;
  logic                  alloc_free;

  always_comb begin
    issue_wait = 1'b0;
    issue_entry_first = 1'b0;
    issue_entry_queue = '0;
    alloc_free = 1'b0;
    head_queue = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (issue_pointer[entry]) begin
        issue_wait = state[entry] == ENTRY_WAIT;
        issue_entry_first = first[entry];
        issue_entry_queue = queue[entry];
      end
      if (alloc_pointer[entry]) begin
        alloc_free = state[entry] == ENTRY_FREE;
      end
      if (consume_pointer[entry]) begin
        head_queue = queue[entry];
      end
    end
  end

  // CANDIDATE
  logic               fresh;
  logic [ENTRIES-1:0] alloc_after;

  assign alloc_after = advance(alloc_pointer);

  // After a pause only the paused take is issued, as a retry, until it resolves. It is issued from
  // the issue pointer without moving it, so its flight state alone blocks the younger takes.
  // New takes come straight from the payload port, which checks request_open first, so a fresh
  // take needs no grant.
  assign fresh = request_open & request_valid;

  assign issue_waiting = issue_wait;
  assign issue_fresh = fresh;
  assign issue_first = issue_wait ? issue_entry_first : request_first;
  assign issue_queue = issue_wait ? issue_entry_queue : request_queue;
  assign issue_entry = issue_wait ? index_of(issue_pointer) : index_of(alloc_pointer);
  assign request_entry = index_of(alloc_pointer);

  // ENTRY STATES
  // The next state is formed without a fresh take first, which is added at the end because it
  // arrives late from the port.
  entry_state_t       state_base [ENTRIES];
  entry_state_t       state_next [ENTRIES];
  logic [ENTRIES-1:0] issue_base;
  logic [ENTRIES-1:0] issue_next;
  logic               pause;

  assign pause = outcome_valid & outcome_pause;

  always_comb begin
    state_base = state;
    issue_base = issue_pointer;

    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (issue_grant && issue_pointer[entry]) begin
        state_base[entry] = ENTRY_FLIGHT;
      end
      if (outcome_valid && !outcome_pause && outcome_entry == 2'(entry)) begin
        state_base[entry] = ENTRY_RESOLVED;
      end
      if (result_valid && result_entry == 2'(entry)) begin
        state_base[entry] = ENTRY_DONE;
      end
      if (consume && consume_pointer[entry]) begin
        state_base[entry] = ENTRY_FREE;
      end
    end

    if (issue_grant && !retry_mode) begin
      issue_base = advance(issue_pointer);
    end else if (outcome_valid && !outcome_pause && retry_mode) begin
      issue_base = advance(issue_pointer);
    end
  end

  // A pause sends the paused take and every younger one in flight back to issue.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pause && (state_base[entry] == ENTRY_FLIGHT || (fresh && alloc_pointer[entry]))) begin
        state_next[entry] = ENTRY_WAIT;
      end else if (fresh && alloc_pointer[entry]) begin
        state_next[entry] = ENTRY_FLIGHT;
      end else begin
        state_next[entry] = state_base[entry];
      end
    end

    if (pause) begin
      issue_next = ENTRIES'(1) << outcome_entry;
    end else if (fresh) begin
      issue_next = alloc_after;
    end else begin
      issue_next = issue_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state[entry] <= ENTRY_FREE;
        first[entry] <= 1'b0;
        taken[entry] <= 1'b0;
        queue[entry] <= '0;
      end
      alloc_pointer <= ENTRIES'(1);
      issue_pointer <= ENTRIES'(1);
      consume_pointer <= ENTRIES'(1);
      retry_mode <= 1'b0;
    end else begin
      state <= state_next;
      issue_pointer <= issue_next;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (fresh && alloc_pointer[entry]) begin
          first[entry] <= request_first;
          queue[entry] <= request_queue;
        end
        if (result_valid && result_entry == 2'(entry)) begin
          taken[entry] <= result_taken;
        end
      end
      if (fresh) begin
        alloc_pointer <= alloc_after;
      end
      if (outcome_valid) begin
        retry_mode <= outcome_pause;
      end
      if (consume) begin
        consume_pointer <= advance(consume_pointer);
      end
    end
  end

  // REGISTERED VIEWS FOR THE PAYLOAD PORT
  // request_open and head_done reach pl_ready, so they are formed a cycle ahead. A fresh take only
  // selects between two views that are ready before it, and a pause closes the port through the
  // retry flag, which keeps the late outcome of S3 out of this register.
  logic [ENTRIES-1:0] consume_next;
  logic               open_registered;
  logic               free_here;
  logic               free_after;
  logic               wait_next;
  logic               head_done_next;

  assign consume_next = consume ? advance(consume_pointer) : consume_pointer;

  always_comb begin
    free_here = 1'b0;
    free_after = 1'b0;
    wait_next = 1'b0;
    head_done_next = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc_pointer[entry]) begin
        free_here = state_base[entry] == ENTRY_FREE;
      end
      if (alloc_after[entry]) begin
        free_after = state_base[entry] == ENTRY_FREE;
      end
      if (issue_base[entry]) begin
        wait_next = state_base[entry] == ENTRY_WAIT;
      end
      if (consume_next[entry]) begin
        head_done_next = state_base[entry] == ENTRY_DONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_registered <= 1'b1;
      head_done <= 1'b0;
    end else begin
      open_registered <= fresh ? free_after : free_here & ~wait_next;
      head_done <= head_done_next;
    end
  end

  assign request_open = open_registered & ~retry_mode;

  // DESCRIPTORS
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_desc
    logic                 desc_clock;
    logic [DESC_BITS-1:0] stored;

    rxp_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      ((result_valid && result_entry == 2'(entry)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (desc_clock)
    );

    always_ff @(posedge desc_clock) begin
      stored <= result_desc;
    end

    assign desc[entry] = stored;
  end

  // The oldest take's descriptor and outcome have registers of their own, so the split reads no
  // entry mux.
  logic                 head_from_result;
  logic                 head_load;
  logic [DESC_BITS-1:0] head_entry_desc;
  logic                 head_entry_taken;
  logic                 head_clock;

  assign head_from_result = result_valid & (consume_next == (ENTRIES'(1) << result_entry));
  assign head_load = head_from_result | consume;

  always_comb begin
    head_entry_desc = '0;
    head_entry_taken = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (consume_next[entry]) begin
        head_entry_desc = desc[entry];
        head_entry_taken = taken[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_taken <= 1'b0;
    end else if (head_load) begin
      head_taken <= head_from_result ? result_taken : head_entry_taken;
    end
  end

  rxp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_desc <= head_from_result ? result_desc : head_entry_desc;
  end

  // INVARIANTS
  // They hold in functional operation only. In test mode the flops take scan
  // patterns, and a simulation that runs this RTL inside a scanned netlist
  // feeds it the netlist's shifted values.
  property head_outcome_matches;
    @(posedge clk) disable iff (!rst_n || test_mode)
      head_done |-> head_taken == taken[index_of(consume_pointer)];
  endproperty

  property consume_only_done;
    @(posedge clk) disable iff (!rst_n || test_mode)
      consume |-> head_done;
  endproperty

  property result_after_resolve;
    @(posedge clk) disable iff (!rst_n || test_mode)
      result_valid |-> state[result_entry] == ENTRY_RESOLVED;
  endproperty

  property outcome_in_flight;
    @(posedge clk) disable iff (!rst_n || test_mode)
      outcome_valid |-> state[outcome_entry] == ENTRY_FLIGHT;
  endproperty

  property open_matches_state;
    @(posedge clk) disable iff (!rst_n || test_mode)
      request_open == (!issue_wait && !retry_mode && alloc_free);
  endproperty

  property pointers_one_hot;
    @(posedge clk) disable iff (!rst_n || test_mode)
      $onehot(alloc_pointer) && $onehot(issue_pointer) && $onehot(consume_pointer);
  endproperty

  assert property (consume_only_done);
  assert property (head_outcome_matches);
  assert property (result_after_resolve);
  assert property (outcome_in_flight);
  assert property (pointers_one_hot);
  assert property (open_matches_state);

endmodule
