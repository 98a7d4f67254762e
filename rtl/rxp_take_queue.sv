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
  output logic                      request_accept,
  output logic [1:0]                request_entry,

  // ISSUE INTO THE STATE PIPELINE
  output logic                      issue_valid,
  output logic                      issue_retry,
  output logic                      issue_first,
  output logic [QUEUE_BITS-1:0]     issue_queue,
  output logic [1:0]                issue_entry,
  input  logic                      issue_grant,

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

  // Three entries cover the takes of the beats between S0 and the split at full rate.
  localparam int ENTRIES = 3;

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

  // Pointers are one-hot over the three entries.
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
    head_done = 1'b0;
    head_taken = 1'b0;
    head_queue = '0;
    head_desc = '0;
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
        head_done = state[entry] == ENTRY_DONE;
        head_taken = taken[entry];
        head_queue = queue[entry];
        head_desc = desc[entry];
      end
    end
  end

  // CANDIDATE
  logic fresh;

  // After a pause only the paused take is issued, as a retry, until it resolves. It is issued from
  // the issue pointer without moving it, so its flight state alone blocks the younger takes.
  assign fresh = ~issue_wait & ~retry_mode & request_valid & alloc_free;

  assign issue_valid = issue_wait | fresh;
  assign issue_retry = retry_mode;
  assign issue_first = issue_wait ? issue_entry_first : request_first;
  assign issue_queue = issue_wait ? issue_entry_queue : request_queue;
  assign issue_entry = issue_wait ? index_of(issue_pointer) : index_of(alloc_pointer);

  assign request_accept = issue_grant & fresh;
  assign request_entry = index_of(alloc_pointer);

  // ENTRY STATES
  entry_state_t       state_next [ENTRIES];
  logic [ENTRIES-1:0] issue_next;

  always_comb begin
    state_next = state;
    issue_next = issue_pointer;

    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (issue_grant && fresh && alloc_pointer[entry]) begin
        state_next[entry] = ENTRY_FLIGHT;
      end
      if (issue_grant && !fresh && issue_pointer[entry]) begin
        state_next[entry] = ENTRY_FLIGHT;
      end
    end
    if (issue_grant && fresh) begin
      issue_next = advance(alloc_pointer);
    end else if (issue_grant && !retry_mode) begin
      issue_next = advance(issue_pointer);
    end

    // A pause sends the paused take and every younger one in flight back to issue.
    if (outcome_valid && outcome_pause) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (state_next[entry] == ENTRY_FLIGHT) begin
          state_next[entry] = ENTRY_WAIT;
        end
      end
      issue_next = ENTRIES'(1) << outcome_entry;
    end else if (outcome_valid) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (outcome_entry == 2'(entry)) begin
          state_next[entry] = ENTRY_RESOLVED;
        end
      end
      if (retry_mode) begin
        issue_next = advance(issue_pointer);
      end
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (result_valid && result_entry == 2'(entry)) begin
        state_next[entry] = ENTRY_DONE;
      end
      if (consume && consume_pointer[entry]) begin
        state_next[entry] = ENTRY_FREE;
      end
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
        if (issue_grant && fresh && alloc_pointer[entry]) begin
          first[entry] <= request_first;
          queue[entry] <= request_queue;
        end
        if (result_valid && result_entry == 2'(entry)) begin
          taken[entry] <= result_taken;
        end
      end
      if (issue_grant && fresh) begin
        alloc_pointer <= advance(alloc_pointer);
      end
      if (outcome_valid) begin
        retry_mode <= outcome_pause;
      end
      if (consume) begin
        consume_pointer <= advance(consume_pointer);
      end
    end
  end

  // DESCRIPTORS
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_desc
    logic desc_clock;

    rxp_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      ((result_valid && result_entry == 2'(entry)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (desc_clock)
    );

    logic [DESC_BITS-1:0] stored;

    always_ff @(posedge desc_clock) begin
      stored <= result_desc;
    end

    assign desc[entry] = stored;
  end

  // INVARIANTS
  property consume_only_done;
    @(posedge clk) disable iff (!rst_n)
      consume |-> head_done;
  endproperty

  property result_after_resolve;
    @(posedge clk) disable iff (!rst_n)
      result_valid |-> state[result_entry] == ENTRY_RESOLVED;
  endproperty

  property outcome_in_flight;
    @(posedge clk) disable iff (!rst_n)
      outcome_valid |-> state[outcome_entry] == ENTRY_FLIGHT;
  endproperty

  property pointers_one_hot;
    @(posedge clk) disable iff (!rst_n)
      $onehot(alloc_pointer) && $onehot(issue_pointer) && $onehot(consume_pointer);
  endproperty

  assert property (consume_only_done);
  assert property (result_after_resolve);
  assert property (outcome_in_flight);
  assert property (pointers_one_hot);

endmodule
