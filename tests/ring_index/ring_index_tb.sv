`timescale 1ns/1ps

module ring_index_tb;
  import rxp_pkg::*;

  // Limits of the waits, in counted cycles from the cycle an op is first
  // offered to the cycle before its issue
  localparam int REPORT_LIMIT = 13;
  localparam int CONFIG_LIMIT = 18;
  localparam int PICK_LIMIT = 22;
  localparam int GIVE_UP_CYCLES = 2000;   // an op still waiting then fails its case
  localparam int SETTLE_CYCLES = 5000;
  localparam int PHASES = 32;             // ops offered one after another in a case

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic map_rst_n = 1'b1;                 // the look map's own reset, for holder_release
  longint cycle = 0;

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // RING INDEX, LOOK MAP AND REQUEST ENTRY
  logic                  cfg_valid;
  config_op_t            cfg_op;
  logic [QUEUE_BITS-1:0] cfg_queue;
  logic [INDEX_BITS-1:0] cfg_producer;
  logic                  cfg_enable;
  logic                  cfg_done;
  logic                  report_valid;
  logic                  report_ready;
  logic [QUEUE_BITS-1:0] report_queue;
  logic [COUNT_BITS-1:0] report_count;
  logic                  report_flush;
  logic                  look_valid;
  logic [QUEUE_BITS-2:0] look_row;
  logic                  look_half;
  logic                  look_take;
  logic                  look_write;
  logic [QUEUE_BITS-2:0] look_write_row;
  logic                  look_write_half;
  logic                  request_push;
  logic                  request_pop;
  logic                  request_waiting;
  logic                  item_valid;
  logic                  item_pop;
  logic                  swept;
  logic                  idle;

  rxp_ring_index #(
    .SLICE         (0),
    .REQUEST_DEPTH (1)
  ) u_ri (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_rst_n       (rst_n),
    .test_mode        (1'b0),
    .shift            (1'b0),
    .cfg_valid        (cfg_valid),
    .cfg_op           (cfg_op),
    .cfg_queue        (cfg_queue),
    .cfg_base         (64'h1000_0000),
    .cfg_ring_code    (4'd8),
    .cfg_size_code    (3'd2),
    .cfg_enable       (cfg_enable),
    .cfg_producer     (cfg_producer),
    .cfg_done         (cfg_done),
    .report_valid     (report_valid),
    .report_ready     (report_ready),
    .report_queue     (report_queue),
    .report_count     (report_count),
    .report_flush     (report_flush),
    .look_valid       (look_valid),
    .look_row         (look_row),
    .look_half        (look_half),
    .look_take        (look_take),
    .look_write       (look_write),
    .look_write_row   (look_write_row),
    .look_write_half  (look_write_half),
    .request_enable   (1'b1),
    .request_push     (request_push),
    .request_base     (),
    .request_position (),
    .request_count    (),
    .request_tag      (),
    .request_pop      (request_pop),
    .read_epoch       (1'b0),
    .request_reserved (),
    .drain_request    (),
    .item_valid       (item_valid),
    .item_op          (),
    .item_queue       (),
    .item_slot        (),
    .item_gen         (),
    .item_data        (),
    .item_pop         (item_pop),
    .swept            (swept),
    .idle             (idle),
    .bist_run         (1'b0),
    .bist_done        (),
    .bist_fail        ()
  );

  rxp_look_map #(
    .ROW_BITS (QUEUE_BITS - 1)
  ) u_map (
    .clk         (clk),
    .rst_n       (rst_n & map_rst_n),
    .test_mode   (1'b0),
    .scan_enable (swept),
    .write       (look_write),
    .write_row   (look_write_row),
    .write_half  (look_write_half),
    .pick_valid  (look_valid),
    .pick_row    (look_row),
    .pick_half   (look_half),
    .pick_take   (look_take)
  );

  rxp_fifo #(
    .WIDTH (1),
    .DEPTH (1)
  ) u_request (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .push       (request_push),
    .push_data  (1'b0),
    .pop        (request_pop),
    .head_valid (request_waiting),
    .head_data  ()
  );

  // LOOK MAP ALONE
  // A second map is driven by the bench alone, for the cases of the map's own
  // rules. Its ports are used as the ring index uses them: a take only while
  // a pick is offered, and no write in the cycle after a take, when the map
  // clears the taken row through its write decoder.
  localparam int MAP_ROWS = 1 << (QUEUE_BITS - 1);

  logic                  alone_write = 1'b0;
  logic [QUEUE_BITS-2:0] alone_write_row = '0;
  logic                  alone_write_half = 1'b0;
  logic                  alone_valid;
  logic [QUEUE_BITS-2:0] alone_row;
  logic                  alone_half;
  logic                  alone_take = 1'b0;

  rxp_look_map #(
    .ROW_BITS (QUEUE_BITS - 1)
  ) u_map_alone (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_enable (1'b1),
    .write       (alone_write),
    .write_row   (alone_write_row),
    .write_half  (alone_write_half),
    .pick_valid  (alone_valid),
    .pick_row    (alone_row),
    .pick_half   (alone_half),
    .pick_take   (alone_take)
  );

  // READ PORT AND FILL PORT
  // The read port takes a request port_delay cycles after it arrives, as it
  // does when other slices go first. The fill port takes items while
  // fill_open is set. These settings and map_rst_n change on the falling
  // edge only, because a change at the rising edge races the gated clocks
  // of the ring index's op registers.
  int   port_delay = 0;
  int   request_age = 0;
  logic fill_open = 1'b1;

  always @(posedge clk) request_age <= (request_waiting && !request_pop) ? request_age + 1 : 0;
  assign request_pop = request_waiting && request_age >= port_delay;
  assign item_pop = item_valid & fill_open;

  // CONFIGURATION OPS AND REPORTS
  typedef struct {
    config_op_t op;
    int         queue;
    int         producer;
    bit         enable;
  } config_t;

  typedef struct {
    int queue;
    int count;
    bit flush;
  } report_t;

  config_t config_list[$];
  report_t report_list[$];
  config_t config_on_pick[$];             // offered in the first cycle that shows a pick
  int      doorbell_queue = -1;           // doorbells back to back while set
  int      doorbell_producer = 0;
  int      report_queue_flood = -1;       // a report always offered while set
  int      consumable = 0;                // descriptors requested and not yet reported
  bit      offering_listed = 1'b0;        // the op offered is the list's first

  // Inputs change on the falling edge, so every op is offered for whole cycles.
  always @(negedge clk) begin
    if (config_list.size() == 0 && config_on_pick.size() != 0 && look_valid) begin
      config_list.push_back(config_on_pick.pop_front());
    end
    offering_listed = (config_list.size() != 0);
    cfg_valid = 1'b0;
    cfg_op = CONFIG_DOORBELL;
    cfg_queue = '0;
    cfg_producer = '0;
    cfg_enable = 1'b0;
    if (offering_listed) begin
      cfg_valid = 1'b1;
      cfg_op = config_list[0].op;
      cfg_queue = config_list[0].queue;
      cfg_producer = config_list[0].producer;
      cfg_enable = config_list[0].enable;
    end else if (doorbell_queue >= 0) begin
      cfg_valid = 1'b1;
      cfg_queue = doorbell_queue;
      cfg_producer = doorbell_producer;
    end

    if (report_queue_flood >= 0 && report_list.size() == 0) begin
      report_list.push_back('{queue: report_queue_flood, count: consumable != 0, flush: 0});
      if (consumable != 0) consumable--;
    end
    report_valid = (report_list.size() != 0);
    report_queue = report_valid ? report_list[0].queue : '0;
    report_count = report_valid ? report_list[0].count : '0;
    report_flush = report_valid && report_list[0].flush;
  end

  int doorbells = 0;
  int reports_taken = 0;
  int row_zero_looks = 0;
  int queue_ten_looks = 0;                // at S3
  longint queue_ten_looked = -1;

  // A listed op may be offered while a back-to-back doorbell is in flight,
  // so an op leaves the list only when it was the one issued.
  bit     listed_in_flight = 1'b0;
  longint listed_done = -1;               // S3 of the last listed op

  always @(posedge clk) begin
    if (rst_n) begin
      if (cfg_done) begin
        if (listed_in_flight) begin
          void'(config_list.pop_front());
          listed_done = cycle;
        end else begin
          doorbells++;
        end
      end
      if (u_ri.cfg_go) listed_in_flight = offering_listed;
      if (request_push) consumable += u_ri.request_count;
      if (report_valid && report_ready) begin
        void'(report_list.pop_front());
        reports_taken++;
      end
      if (look_take && look_row == 0) row_zero_looks++;
      if (u_ri.s3_valid && u_ri.update_op.kind.look && {u_ri.update_op.row, u_ri.update_op.half} == 10) begin
        queue_ten_looks++;
        queue_ten_looked = cycle;
      end
    end
  end

  // WAITS
  // A wait counts the cycles in which its op is pending and does not issue,
  // less those with both item places full.
  // The largest waits since the last clear are kept, an op still waiting
  // included.
  logic excluded;
  logic config_pending;

  assign excluded = (u_ri.u_item_fifo.count == 2);
  assign config_pending = u_ri.cfg_pending;

  int report_wait = 0;
  int config_wait = 0;
  int pick_wait = 0;
  int report_most = 0;
  int config_most = 0;
  int pick_most = 0;
  int report_raw = 0;
  int config_raw = 0;
  int pick_raw = 0;

  function automatic int wait_after(logic pending, logic issued, int counted);
    if (!pending || issued) return 0;
    return excluded ? counted : counted + 1;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      report_wait = wait_after(report_valid, report_ready, report_wait);
      config_wait = wait_after(config_pending, u_ri.cfg_go, config_wait);
      pick_wait = wait_after(look_valid, look_take, pick_wait);
      report_raw = (report_valid && !report_ready) ? report_raw + 1 : 0;
      config_raw = (config_pending && !u_ri.cfg_go) ? config_raw + 1 : 0;
      pick_raw = (look_valid && !look_take) ? pick_raw + 1 : 0;
      if (report_wait > report_most) report_most = report_wait;
      if (config_wait > config_most) config_most = config_wait;
      if (pick_wait > pick_most) pick_most = pick_wait;
    end
  end

  task automatic clear_waits();
    report_most = 0;
    config_most = 0;
    pick_most = 0;
  endtask

  // STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(config_op_t op, int queue, int producer = 0, bit enable = 1'b0);
    config_list.push_back('{op: op, queue: queue, producer: producer, enable: enable});
  endtask

  task automatic report(int queue, int count = 0, bit flush = 1'b0);
    report_list.push_back('{queue: queue, count: count, flush: flush});
  endtask

  task automatic settle();
    longint start;
    start = cycle;
    while ((config_list.size() != 0 || report_list.size() != 0 || !idle || look_valid)
           && cycle - start < SETTLE_CYCLES) begin
      @(posedge clk);
    end
    if (cycle - start >= SETTLE_CYCLES) finish_case("set-up did not settle");
    wait_cycles(20);
  endtask

  // A ring op, posted descriptors where given, the flush report, and the
  // enable with its flush report where the queue is to be on.
  task automatic set_up_queue(int queue, int producer, bit enable);
    send(CONFIG_RING, queue);
    if (producer != 0) send(CONFIG_DOORBELL, queue, producer);
    settle();
    report(queue, 0, 1'b1);
    settle();
    if (enable) begin
      send(CONFIG_ENABLE, queue, 0, 1'b1);
      settle();
      report(queue, 0, 1'b1);
      settle();
    end
  endtask

  // VERDICT
  string case_name;

  function automatic string waits_text();
    return $sformatf("report %0d of %0d, configuration op %0d of %0d, pick %0d of %0d counted cycles",
                     report_most, REPORT_LIMIT, config_most, CONFIG_LIMIT, pick_most, PICK_LIMIT);
  endfunction

  function automatic bit waits_met();
    return report_most <= REPORT_LIMIT && config_most <= CONFIG_LIMIT && pick_most <= PICK_LIMIT;
  endfunction

  // The calling process must not run on after $finish, so it waits here.
  task automatic finish_case(string failure, string summary = "");
    if (failure == "") $display("CASE %s PASS: %s", case_name, summary);
    else $display("CASE %s FAIL: %s", case_name, failure);
    $finish;
    wait (0);
  endtask

  task automatic judge(bit done, string what, string figures);
    if (!done) finish_case($sformatf("%s: not within %0d cycles; %s", what, GIVE_UP_CYCLES, waits_text()));
    else if (!waits_met()) finish_case($sformatf("%s; %s", waits_text(), figures));
    else finish_case("", $sformatf("%s; %s", waits_text(), figures));
  endtask

  // CASES
  // Queues 0 and 1 share row 0. Queue 0 has a ring and posted descriptors
  // but stays off, so its doorbells want no look, while queue 1 reports.
  // Each report goes in a different phase of the doorbells.
  task automatic doorbells_and_report();
    longint start;
    set_up_queue(0, 50, 1'b0);
    set_up_queue(1, 50, 1'b1);
    doorbell_queue = 0;
    doorbell_producer = 50;
    wait_cycles(20);
    clear_waits();
    doorbells = 0;
    reports_taken = 0;
    start = cycle;
    for (int phase = 0; phase < PHASES && cycle - start < GIVE_UP_CYCLES; phase++) begin
      wait_cycles(phase % 8);
      report(1, consumable != 0);
      if (consumable != 0) consumable--;
      while (report_list.size() != 0 && cycle - start < GIVE_UP_CYCLES) @(posedge clk);
    end
    judge(report_list.size() == 0, "reports of queue 1 taken",
          $sformatf("%0d reports of queue 1 in %0d cycles with %0d doorbells to queue 0", reports_taken,
                    cycle - start, doorbells));
  endtask

  // The enable of queue 10 leaves its item at the fill port, and doorbells
  // to queue 20 come every four cycles, each reserving the other place.
  // Doorbells to queue 10 then ask for more looks, each in a different
  // phase of the others.
  task automatic item_held();
    longint start;
    longint enabled;
    longint first_look;
    int     looks_asked;
    set_up_queue(10, 50, 1'b0);
    set_up_queue(20, 50, 1'b1);
    @(negedge clk);
    fill_open = 1'b0;
    send(CONFIG_ENABLE, 10, 0, 1'b1);
    doorbell_queue = 20;
    doorbell_producer = 50;
    clear_waits();
    while (config_list.size() != 0) @(posedge clk);
    enabled = listed_done;
    start = cycle;
    queue_ten_looks = 0;
    while (queue_ten_looks == 0 && cycle - start < GIVE_UP_CYCLES) @(posedge clk);
    first_look = queue_ten_looked - enabled;
    looks_asked = 1;
    for (int phase = 0; phase < PHASES && looks_asked == 1 + phase && cycle - start < GIVE_UP_CYCLES; phase++) begin
      int looks_before;
      wait_cycles(phase % 8);
      looks_before = queue_ten_looks;
      send(CONFIG_DOORBELL, 10, 51 + phase);
      while (queue_ten_looks == looks_before && cycle - start < GIVE_UP_CYCLES) @(posedge clk);
      if (queue_ten_looks > looks_before) looks_asked++;
    end
    judge(looks_asked == 1 + PHASES, "looks at queue 10",
          $sformatf("the enable's look at S3 %0d cycles after the enable's, %0d doorbells to queue 10 each looked at, %s",
                    first_look, PHASES, $sformatf("%0d doorbells to queue 20", doorbells)));
  endtask

  // Queue 1 reports without a pause, each report returning a descriptor
  // that it fetched, and the read port holds each request 3 cycles. Reports
  // that find the request entry busy leave a look of row 0 to the map, so a
  // report and a pick of row 0 take turns while doorbells to queue 0 of the
  // same row come one at a time, each in a different phase.
  task automatic config_starve();
    longint start;
    int looks_before;
    set_up_queue(0, 0, 1'b0);
    set_up_queue(1, 200, 1'b1);
    @(negedge clk);
    port_delay = 3;
    report_queue_flood = 1;
    wait_cycles(40);
    clear_waits();
    looks_before = row_zero_looks;
    reports_taken = 0;
    doorbells = 0;
    start = cycle;
    for (int phase = 0; phase < PHASES && cycle - start < GIVE_UP_CYCLES; phase++) begin
      wait_cycles(phase % 8);
      send(CONFIG_DOORBELL, 0, 50 + phase);
      while (config_list.size() != 0 && cycle - start < GIVE_UP_CYCLES) @(posedge clk);
      if (config_list.size() == 0) doorbells++;
    end
    if (config_list.size() == 0 && row_zero_looks == looks_before) begin
      finish_case("no look of row 0 was taken, so the case does not load the row");
    end
    judge(config_list.size() == 0, "doorbells to queue 0 done",
          $sformatf("%0d doorbells in %0d cycles with %0d reports and %0d looks of row 0", doorbells,
                    cycle - start, reports_taken, row_zero_looks - looks_before));
  endtask

  // The enable of queue 10 leaves its item at the fill port, and a ring op
  // to queue 30 is offered with the pick, goes first and fills the other
  // place. The pick waits for a place, a report comes, and the map is reset
  // in mid-wait. The report must then go, and a doorbell after it.
  task automatic holder_release();
    longint passed_over;
    longint start;
    int     report_held;
    int     pick_held;
    set_up_queue(10, 50, 1'b0);
    @(negedge clk);
    fill_open = 1'b0;
    send(CONFIG_ENABLE, 10, 0, 1'b1);
    config_on_pick.push_back('{op: CONFIG_RING, queue: 30, producer: 0, enable: 1'b0});
    clear_waits();
    passed_over = -1;
    start = cycle;
    while (passed_over < 0 && cycle - start < GIVE_UP_CYCLES) begin
      @(posedge clk);
      if (u_ri.cfg_go && look_valid && u_ri.item_free && cfg_queue == 30) passed_over = cycle;
    end
    if (passed_over < 0) finish_case("the ring op to queue 30 never went ahead of a pick with a free item place");
    wait_cycles(6);
    report(40);
    wait_cycles(10);
    report_held = report_raw;
    pick_held = pick_raw;
    @(negedge clk);
    map_rst_n = 1'b0;
    @(negedge clk);
    map_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    fill_open = 1'b1;
    start = cycle;
    while (report_list.size() != 0 && cycle - start < GIVE_UP_CYCLES) @(posedge clk);
    if (report_list.size() != 0) judge(1'b0, "report of queue 40 taken", "");
    send(CONFIG_DOORBELL, 10, 60);
    while (config_list.size() != 0 && cycle - start < GIVE_UP_CYCLES) @(posedge clk);
    judge(config_list.size() == 0, "doorbell to queue 10 done",
          $sformatf("at the map's reset the report had waited %0d cycles and the pick %0d", report_held, pick_held));
  endtask

  // MAP RULES
  // The expected state of the map alone: each row's want bit and named half,
  // the row of the last take and the pick on offer. A pick stays until it is
  // taken, so a pick is fixed when it is offered and not at its take.
  bit [MAP_ROWS-1:0] model_wanted = '0;
  bit [MAP_ROWS-1:0] model_half = '0;
  int                model_last = MAP_ROWS - 1;
  int                model_offered = -1;
  int                map_takes = 0;
  string             map_order = "";

  function automatic int next_wanting();
    for (int step = 1; step <= MAP_ROWS; step++) begin
      int row = (model_last + step) % MAP_ROWS;
      if (model_wanted[row]) return row;
    end
    return -1;
  endfunction

  // Called at a falling edge
  task automatic check_offer(string when);
    if (model_offered < 0) begin
      if (alone_valid) finish_case($sformatf("%s: row 0x%02h picked with no row on offer", when, alone_row));
      return;
    end
    if (!alone_valid) finish_case($sformatf("%s: no pick where row 0x%02h is on offer", when, model_offered));
    if (alone_row != model_offered) begin
      finish_case($sformatf("%s: pick of row 0x%02h where row 0x%02h is on offer (last take 0x%02h)", when, alone_row,
                            model_offered, model_last));
    end
    if (alone_half != model_half[model_offered]) begin
      finish_case($sformatf("%s: row 0x%02h picked with half %0d where its first write named %0d", when,
                            model_offered, alone_half, model_half[model_offered]));
    end
  endtask

  // The write port keeps the other half between writes, so that a named
  // half that still follows the port shows at once.
  task automatic map_write(int row, bit half);
    string when;
    when = $sformatf("write of row 0x%02h, half %0d", row, half);
    @(negedge clk);
    check_offer(when);
    alone_write = 1'b1;
    alone_write_row = row;
    alone_write_half = half;
    if (!model_wanted[row]) begin
      model_wanted[row] = 1'b1;
      model_half[row] = half;
    end
    @(negedge clk);
    check_offer(when);
    alone_write = 1'b0;
    alone_write_half = !half;
    if (model_offered < 0) model_offered = next_wanting();
  endtask

  task automatic map_hold(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      check_offer("pick held");
    end
  endtask

  // The next pick must show exactly 2 cycles after the take.
  task automatic map_take();
    int row;
    string when;
    @(negedge clk);
    if (model_offered < 0) finish_case("a take with no row wanting a look");
    row = model_offered;
    when = $sformatf("take %0d", map_takes + 1);
    check_offer(when);
    alone_take = 1'b1;
    model_wanted[row] = 1'b0;
    model_last = row;
    model_offered = -1;
    map_takes++;
    map_order = {map_order, $sformatf(" %02h", row)};
    @(negedge clk);
    alone_take = 1'b0;
    if (alone_valid) finish_case($sformatf("%s: a pick offered in the cycle after the take of row 0x%02h", when, row));
    @(negedge clk);
    model_offered = next_wanting();
    if (model_offered < 0 && alone_valid) begin
      finish_case($sformatf("%s: row 0x%02h picked with no row wanting a look", when, alone_row));
    end
    check_offer($sformatf("2 cycles after %s", when));
  endtask

  task automatic take_all();
    for (int turn = 0; model_offered >= 0; turn++) begin
      map_hold(turn % 3);
      map_take();
    end
  endtask

  // Row 0x35 is offered first and held while rows of its own group before
  // and after it and rows of other groups on both sides set their bits. It
  // is then taken and the rest must follow from row 0x36, wrapping past row
  // 0xff. More rows are written while row 0x9e is held, 0x35 again among
  // them and some nearer the last take than the held pick. These wait for
  // their turn after row 0x9e.
  task automatic pick_order();
    int first_rows[] = '{'h08, 'h31, 'h3c, 'h36, 'h52, 'hf0, 'h30, 'h3f, 'h9e, 'h34, 'h37, 'h00, 'hff};
    int later_rows[] = '{'h53, 'h51, 'h35, 'ha0, 'h5f, 'h9f};
    map_write('h35, 1'b0);
    foreach (first_rows[index]) map_write(first_rows[index], index % 2);
    map_hold(3);
    while (model_offered != 'h9e) begin
      map_take();
      map_hold(map_takes % 3);
    end
    foreach (later_rows[index]) map_write(later_rows[index], index % 2);
    take_all();
    if (map_takes != 1 + first_rows.size() + later_rows.size()) begin
      finish_case($sformatf("%0d takes of %0d rows", map_takes, 1 + first_rows.size() + later_rows.size()));
    end
    finish_case("", $sformatf("%0d picks in turn:%s", map_takes, map_order));
  endtask

  // Each row is written with one half and again with the other while it
  // wants a look, and must be picked with the first. Row 8 is written
  // while its own pick is held, and again after its take with the other
  // half first while another row is held.
  task automatic first_write();
    map_write(8, 1'b1);
    map_write(8, 1'b0);
    map_write('h47, 1'b0);
    map_write('h47, 1'b1);
    map_write('hc3, 1'b1);
    map_write(8, 1'b0);
    map_write('hc3, 1'b0);
    map_write('h09, 1'b0);
    map_write('hff, 1'b1);
    map_write('h09, 1'b1);
    map_write('hff, 1'b0);
    map_hold(3);
    take_all();

    map_write('h47, 1'b1);
    map_write(8, 1'b0);
    map_write('h47, 1'b0);
    map_write(8, 1'b1);
    map_hold(2);
    map_write(8, 1'b1);
    map_write(8, 1'b0);
    take_all();
    finish_case("", $sformatf("%0d picks, each with the half of its first write:%s", map_takes, map_order));
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "none";
    wait_cycles(4);
    rst_n = 1'b1;
    while (!swept) @(posedge clk);
    wait_cycles(4);
    case (case_name)
      "cr9_1": doorbells_and_report();
      "cr9_4": item_held();
      "config_starve": config_starve();
      "holder_release": holder_release();
      "pick_order": pick_order();
      "first_write": first_write();
      default: finish_case("no such case");
    endcase
  end

  initial begin
    #100000;
    finish_case("bench timed out");
  end

endmodule
