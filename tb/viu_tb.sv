// viu top-level testbench

/* verilator lint_off ZERODLY */
module viu_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import viu_model_pkg::*;
  import viu_stimulus_pkg::*;

`ifdef VIU_LANES
  localparam int LANES = `VIU_LANES;
`else
  localparam int LANES = 3;
`endif

  localparam int LATENCY_BOUND = 16;
  // A row delivered this many cycles ago is taken as written into the banks
  localparam longint RESIDENT_MARGIN = 256;
  // Groups accepted up to this many cycles before a pixel may still be ahead of it
  localparam longint AHEAD_CYCLES = 20;
  // Output back-pressure this recent may still hold the output queue
  localparam longint OUTPUT_LOOKBACK = 64;
  // A beat whose rows were delivered may wait this long for the pipeline
  localparam int HOLD_LIMIT = 100;
  localparam realtime FILL_PERIOD = 1.25ns;
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int MAX_PRINTED_ERRORS = 12;

  // Clocks and resets
  logic clk;
  logic fill_clk;
  logic rst_n;
  logic fill_rst_n;
  realtime clk_period;
  realtime fill_phase;
  realtime reset_min;
  bit clocks_running = 1'b0;

  // Streams
  logic [255:0] flow_tdata;
  logic flow_tuser;
  logic flow_tlast;
  logic flow_tvalid;
  wire flow_tready;
  logic [127:0] fill_tdata [2];
  logic fill_tuser [2];
  logic fill_tlast [2];
  logic fill_tvalid [2];
  wire fill_tready [2];
  wire [63:0] out_tdata;
  wire out_tuser;
  wire out_tlast;
  wire out_tvalid;
  logic out_tready;
  wire [15:0] scan_out;

  viu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fill_clk         (fill_clk),
    .fill_rst_n       (fill_rst_n),
    .flow_tdata       (flow_tdata),
    .flow_tuser       (flow_tuser),
    .flow_tlast       (flow_tlast),
    .flow_tvalid      (flow_tvalid),
    .flow_tready      (flow_tready),
    .fill_left_tdata  (fill_tdata[0]),
    .fill_left_tuser  (fill_tuser[0]),
    .fill_left_tlast  (fill_tlast[0]),
    .fill_left_tvalid (fill_tvalid[0]),
    .fill_left_tready (fill_tready[0]),
    .fill_right_tdata (fill_tdata[1]),
    .fill_right_tuser (fill_tuser[1]),
    .fill_right_tlast (fill_tlast[1]),
    .fill_right_tvalid(fill_tvalid[1]),
    .fill_right_tready(fill_tready[1]),
    .out_tdata        (out_tdata),
    .out_tuser        (out_tuser),
    .out_tlast        (out_tlast),
    .out_tvalid       (out_tvalid),
    .out_tready       (out_tready),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // Run state
  string test_name;
  int seed;
  int errors;
  bit checking = 1'b0;
  longint cycle;
  longint fill_cycle;
  viu_model model;

  // Report a mismatch
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED_ERRORS) begin
      $display("ERROR at cycle %0d (%0.3f ns): %s", cycle, $realtime / 1.0ns, message);
      $display("BENCH FAIL");
      $error("viu_tb: %s", message);
    end
  endfunction

  function automatic void take_model_errors();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  // Clock generation
  initial begin
    clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    fill_clk = 1'b0;
    wait (clocks_running);
    #(fill_phase);
    forever begin
      #(FILL_PERIOD / 2.0);
      fill_clk = ~fill_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge fill_clk)
    fill_cycle <= fill_cycle + 1;

  // Stream drivers

  typedef struct {
    logic [255:0] data;
    bit user;
    bit last;
    int gap;
    int id;
  } flow_item_t;

  typedef struct {
    logic [127:0] data;
    bit user;
    bit last;
    int gap;
  } fill_item_t;

  flow_item_t flow_queue [$];
  fill_item_t fill_queue_left [$];
  fill_item_t fill_queue_right [$];
  int flow_valid_percent;
  int fill_valid_percent [2];
  int ready_percent;
  int ready_long_low_permille;
  bit flow_flush;
  bit fill_flush [2];
  bit flow_head_started;
  int flow_gap;
  bit fill_head_started [2];
  int fill_gap [2];
  int flow_next_id;
  int flow_presented_id;
  int ready_hold;

  function automatic int fill_queue_size(int side);
    return (side == 0) ? fill_queue_left.size() : fill_queue_right.size();
  endfunction

  function automatic fill_item_t fill_queue_head(int side);
    return (side == 0) ? fill_queue_left[0] : fill_queue_right[0];
  endfunction

  function automatic void fill_queue_pop(int side);
    if (side == 0)
      void'(fill_queue_left.pop_front());
    else
      void'(fill_queue_right.pop_front());
  endfunction

  function automatic void fill_queue_clear(int side);
    if (side == 0)
      fill_queue_left.delete();
    else
      fill_queue_right.delete();
  endfunction

  function automatic void fill_queue_push(int side, fill_item_t item);
    if (side == 0)
      fill_queue_left.push_back(item);
    else
      fill_queue_right.push_back(item);
  endfunction

  // Offer the next flow item, if any
  function automatic void flow_offer();
    if (!flow_head_started && flow_queue.size() > 0) begin
      flow_gap = flow_queue[0].gap;
      flow_head_started = 1;
    end
    if (flow_queue.size() == 0)
      flow_tvalid = 1'b0;
    else if (flow_gap > 0) begin
      flow_gap--;
      flow_tvalid = 1'b0;
    end else if ($urandom_range(99) >= flow_valid_percent)
      flow_tvalid = 1'b0;
    else begin
      flow_tvalid = 1'b1;
      flow_tdata = flow_queue[0].data;
      flow_tuser = flow_queue[0].user;
      flow_tlast = flow_queue[0].last;
      flow_presented_id = flow_queue[0].id;
    end
  endfunction

  // Offer the head of the flow queue at once, used right after a reset ends
  function automatic void flow_present();
    if (flow_queue.size() > 0 && !flow_tvalid) begin
      flow_head_started = 1;
      flow_gap = 0;
      flow_tvalid = 1'b1;
      flow_tdata = flow_queue[0].data;
      flow_tuser = flow_queue[0].user;
      flow_tlast = flow_queue[0].last;
      flow_presented_id = flow_queue[0].id;
    end
  endfunction

  // Keep the current strip's flow beats going through a fill reset, but drop
  // every later strip, because the host restarts at a strip boundary
  function automatic void flow_drop_later_strips();
    int keep;
    keep = 0;
    while (keep < flow_queue.size() && !flow_queue[keep].user)
      keep++;
    while (flow_queue.size() > keep)
      void'(flow_queue.pop_back());
    if (flow_queue.size() == 0) begin
      flow_tvalid = 1'b0;
      flow_head_started = 0;
    end
  endfunction

  function automatic void flow_withdraw();
    flow_queue.delete();
    flow_head_started = 0;
    flow_tvalid = 1'b0;
  endfunction

  // A transfer pops the item presented at that edge, even if the queue was
  // refilled by a restart just after the edge
  initial begin : flow_driver
    bit transferred;
    int transferred_id;
    forever begin
      @(posedge clk);
      transferred = flow_tvalid && flow_tready;
      transferred_id = flow_presented_id;
      #(DRIVE_DELAY);
      if (transferred) begin
        if (flow_queue.size() > 0 && flow_queue[0].id == transferred_id) begin
          void'(flow_queue.pop_front());
          flow_head_started = 0;
        end
        if (flow_presented_id == transferred_id)
          flow_tvalid = 1'b0;
      end
      if (flow_flush) begin
        flow_queue.delete();
        flow_head_started = 0;
        flow_flush = 0;
        flow_tvalid = 1'b0;
      end
      if (!flow_tvalid)
        flow_offer();
    end
  end

  // Offer the next fill word of a side, after the pause that the word asks for
  function automatic void fill_offer(int side);
    fill_item_t item;
    if (!fill_head_started[side] && fill_queue_size(side) > 0) begin
      item = fill_queue_head(side);
      fill_gap[side] = item.gap;
      fill_head_started[side] = 1;
    end
    if (fill_queue_size(side) == 0)
      fill_tvalid[side] = 1'b0;
    else if (fill_gap[side] > 0) begin
      fill_gap[side]--;
      fill_tvalid[side] = 1'b0;
    end else if ($urandom_range(99) >= fill_valid_percent[side])
      fill_tvalid[side] = 1'b0;
    else begin
      item = fill_queue_head(side);
      fill_tvalid[side] = 1'b1;
      fill_tdata[side] = item.data;
      fill_tuser[side] = item.user;
      fill_tlast[side] = item.last;
    end
  endfunction

  function automatic void fill_present(int side);
    if (fill_queue_size(side) > 0 && !fill_tvalid[side]) begin
      fill_item_t item;
      item = fill_queue_head(side);
      fill_head_started[side] = 1;
      fill_gap[side] = 0;
      fill_tvalid[side] = 1'b1;
      fill_tdata[side] = item.data;
      fill_tuser[side] = item.user;
      fill_tlast[side] = item.last;
    end
  endfunction

  for (genvar side = 0; side < 2; side++) begin : fill_driver
    initial begin
      bit transferred;
      forever begin
        @(posedge fill_clk);
        transferred = fill_tvalid[side] && fill_tready[side];
        #(DRIVE_DELAY);
        if (transferred) begin
          fill_queue_pop(side);
          fill_head_started[side] = 0;
          fill_tvalid[side] = 1'b0;
        end
        if (fill_flush[side]) begin
          fill_queue_clear(side);
          fill_head_started[side] = 0;
          fill_flush[side] = 0;
          fill_tvalid[side] = 1'b0;
        end
        if (!fill_tvalid[side])
          fill_offer(side);
      end
    end
  end

  initial begin : ready_driver
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (ready_hold > 0) begin
        ready_hold--;
        out_tready = 1'b0;
      end else if (ready_long_low_permille > 0 && $urandom_range(999) < ready_long_low_permille) begin
        ready_hold = $urandom_range(200, 40);
        out_tready = 1'b0;
      end else
        out_tready = ($urandom_range(99) < ready_percent);
    end
  end

  // Scoreboard

  class strip_record;
    int id;
    int total;
    bit aborted;
    int produced;
    expected_beat beats [$];

    function new(int id_value, int total_value);
      id = id_value;
      total = total_value;
      aborted = 0;
      produced = 0;
    endfunction
  endclass

  strip_record board [$];
  expected_beat row_beats [$];
  longint conflict_cycles [$];
  longint last_forced_cycle;
  longint last_reset_cycle;
  longint last_ready_low_cycle;
  longint last_fill_cycle;
  longint first_out_cycle;
  longint last_out_cycle;
  realtime first_out_time;
  realtime last_out_time;
  int strip_end_transfers;
  int output_beats;
  int closed_beats;
  int aborted_strips_seen;

  // Figures and counts
  int latency_worst;
  int latency_worst_any;
  longint latency_pixels;
  longint latency_pixels_any;
  string latency_worst_case;
  // Latency by case of the latency_worst run
  string latency_case;
  int case_worst;
  string case_worst_pixel;
  longint case_pixels;
  longint case_pixels_any;
  longint pixels_out;
  longint pixels_steady;
  longint conflict_estimate;
  longint stall_residency;
  longint stall_credit;
  longint stall_other;
  longint forced_cycles;
  longint flow_offered_cycles;
  int hold_cycles;
  int hold_worst;
  longint steady_snapshot [6];
  longint steady_base [6];

  // Pixels of one output beat as text
  function automatic string beat_text(logic [63:0] data, bit user, bit last);
    return $sformatf("%04h %04h %04h %04h user %0d last %0d",
                     data[63:48], data[47:32], data[31:16], data[15:0], user, last);
  endfunction

  // Note a new strip at its configuration beat
  function automatic void board_open_strip();
    strip_record record;
    if (board.size() > 0 && board[$].beats.size() < board[$].total)
      board[$].total = board[$].beats.size();
    record = new(model.strip_count,
                 model.config_now.height * ((model.config_now.width + 3) / 4));
    board.push_back(record);
    row_beats.delete();
  endfunction

  // Whether two pixels' footprints read different words of one bank
  function automatic bit pixels_conflict(expected_beat a, int lane_a, expected_beat b, int lane_b);
    for (int side = 0; side < 2; side++)
      for (int bank = 0; bank < 4; bank++)
        if (a.address[lane_a][side][bank] >= 0 && b.address[lane_b][side][bank] >= 0
            && a.address[lane_a][side][bank] != b.address[lane_b][side][bank])
          return 1;
    return 0;
  endfunction

  // Extra arbiter cycles of a group aligned at a multiple of LANES
  function automatic int group_extra_cycles(int first, int last);
    int worst;
    worst = 1;
    for (int side = 0; side < 2; side++)
      for (int bank = 0; bank < 4; bank++) begin
        int seen [$];
        seen.delete();
        for (int x = first; x <= last; x++) begin
          int address;
          address = row_beats[x / 4].address[x % 4][side][bank];
          if (address >= 0) begin
            bit known;
            known = 0;
            foreach (seen[i])
              if (seen[i] == address)
                known = 1;
            if (!known)
              seen.push_back(address);
          end
        end
        if (seen.size() > worst)
          worst = seen.size();
      end
    return worst - 1;
  endfunction

  // Mark pixels whose neighbours within LANES - 1 columns read another word of a bank
  function automatic void mark_conflicts(expected_beat e);
    if (e.beat == 0)
      row_beats.delete();
    row_beats.push_back(e);
    for (int k = 0; k < e.valid_pixels; k++) begin
      int x;
      x = 4 * e.beat + k;
      for (int distance = 1; distance < LANES; distance++) begin
        int xq;
        xq = x - distance;
        if (xq >= 0 && pixels_conflict(e, k, row_beats[xq / 4], xq % 4)) begin
          e.conflict[k] = 1;
          row_beats[xq / 4].conflict[xq % 4] = 1;
          conflict_cycles.push_back(cycle);
        end
      end
      if (x % LANES == LANES - 1 || x == e.width - 1)
        conflict_estimate += longint'(group_extra_cycles(x - x % LANES, x));
    end
    while (conflict_cycles.size() > 0 && conflict_cycles[0] < cycle - 4 * OUTPUT_LOOKBACK)
      void'(conflict_cycles.pop_front());
  endfunction

  function automatic bit conflict_between(longint from_cycle, longint to_cycle);
    foreach (conflict_cycles[i])
      if (conflict_cycles[i] >= from_cycle && conflict_cycles[i] <= to_cycle)
        return 1;
    return 0;
  endfunction

  // Record the latency of pixel k of an output beat
  function automatic void note_latency(expected_beat e, int k);
    int latency;
    bit free;
    longint t0;
    t0 = e.accepted_cycle;
    latency = int'(cycle - t0);
    latency_pixels_any++;
    case_pixels_any++;
    if (latency > latency_worst_any)
      latency_worst_any = latency;
    free = !e.conflict[k]
           && !conflict_between(t0 - AHEAD_CYCLES, t0)
           && last_ready_low_cycle < t0 - OUTPUT_LOOKBACK
           && last_reset_cycle < t0 - AHEAD_CYCLES
           && last_forced_cycle < t0 - AHEAD_CYCLES;
    if (!free)
      return;
    latency_pixels++;
    case_pixels++;
    if (latency > case_worst) begin
      case_worst = latency;
      case_worst_pixel = $sformatf("strip %0d row %0d pixel %0d, W %0d", e.strip, e.row, 4 * e.beat + k, e.width);
    end
    if (latency > latency_worst) begin
      latency_worst = latency;
      latency_worst_case = latency_case;
    end
    if (latency > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles for conflict-free pixel %0d of strip %0d row %0d (flow beat at cycle %0d)",
                     latency, 4 * e.beat + k, e.strip, e.row, t0));
  endfunction

  // Whether a beat is a prefix of the expected one, closed by an abort
  function automatic int partial_match(expected_beat e, logic [63:0] data, bit user, bit last);
    if (!last || user != e.user)
      return 0;
    for (int present = e.valid_pixels - 1; present >= 1; present--) begin
      bit same;
      same = 1;
      for (int k = 0; k < 4; k++)
        if (k < present) begin
          if (data[16 * k +: 16] !== e.data[16 * k +: 16])
            same = 0;
        end else if (data[16 * k +: 16] !== 16'h0000)
          same = 0;
      if (same)
        return present;
    end
    return 0;
  endfunction

  function automatic bit exact_match(expected_beat e, logic [63:0] data, bit user, bit last);
    return data === e.data && user === e.user && last === e.last;
  endfunction

  function automatic void take_beat(strip_record r, int present);
    expected_beat e;
    e = r.beats[r.produced];
    r.produced++;
    for (int k = 0; k < present; k++)
      note_latency(e, k);
    pixels_out += longint'(present);
    if (first_out_cycle >= 0)
      pixels_steady += longint'(present);
  endfunction

  // Drop finished strips from the front of the board
  function automatic void board_retire();
    while (board.size() > 0 && !board[0].aborted && board[0].produced >= board[0].total
           && board[0].beats.size() >= board[0].total)
      void'(board.pop_front());
  endfunction

  // Check one output beat
  function automatic void board_check(logic [63:0] data, bit user, bit last);
    strip_record r;
    expected_beat e;
    int present;
    forever begin
      board_retire();
      if (board.size() == 0) begin
        fail($sformatf("output beat with no flow beat behind it: %s", beat_text(data, user, last)));
        return;
      end
      r = board[0];
      if (!r.aborted) begin
        if (r.produced >= r.beats.size()) begin
          fail($sformatf("output beat of strip %0d ahead of its flow beat: %s",
                         r.id, beat_text(data, user, last)));
          return;
        end
        e = r.beats[r.produced];
        if (!exact_match(e, data, user, last))
          fail($sformatf("strip %0d row %0d beat %0d: expected %s, got %s", r.id, e.row, e.beat,
                         beat_text(e.data, e.user, e.last), beat_text(data, user, last)));
        take_beat(r, e.valid_pixels);
        board_retire();
        return;
      end

      // An aborted strip gives a prefix of its beats
      if (r.produced > 0 && user) begin
        void'(board.pop_front());
        continue;
      end
      if (r.produced >= r.beats.size()) begin
        if (r.produced == 0 || user) begin
          void'(board.pop_front());
          continue;
        end
        fail($sformatf("aborted strip %0d gave a beat past its accepted flow: %s",
                       r.id, beat_text(data, user, last)));
        return;
      end
      e = r.beats[r.produced];
      if (exact_match(e, data, user, last)) begin
        take_beat(r, e.valid_pixels);
        return;
      end
      present = partial_match(e, data, user, last);
      if (present > 0) begin
        closed_beats++;
        take_beat(r, present);
        void'(board.pop_front());
        return;
      end
      if (r.produced == 0) begin
        void'(board.pop_front());
        continue;
      end
      fail($sformatf("aborted strip %0d row %0d beat %0d: expected %s or a prefix closed by tlast, got %s",
                     r.id, e.row, e.beat, beat_text(e.data, e.user, e.last), beat_text(data, user, last)));
      void'(board.pop_front());
      return;
    end
  endfunction

  function automatic int board_pending();
    int pending;
    pending = 0;
    foreach (board[i])
      if (!board[i].aborted)
        pending++;
    return pending;
  endfunction

  // Monitors

  // Running row that the next flow beat needs in both images
  function automatic int next_needed_row();
    if (model.strip_open)
      return model.base + min_int(model.row + 16, model.config_now.height - 1);
    return model.next_base + 16;
  endfunction

  always @(posedge clk) begin : flow_monitor
    expected_beat e;
    int kind;
    int needed;
    longint done_left;
    longint done_right;
    bit resident_long;
    bit delivered;
    if (checking) begin
      // Infer forced writes and stall causes
      needed = next_needed_row();
      done_left = model.row_done_cycle(0, needed);
      done_right = model.row_done_cycle(1, needed);
      delivered = done_left >= 0 && done_right >= 0;
      resident_long = delivered && cycle - done_left >= RESIDENT_MARGIN && cycle - done_right >= RESIDENT_MARGIN;
      if (!resident_long && cycle - last_fill_cycle < RESIDENT_MARGIN) begin
        last_forced_cycle = cycle;
        forced_cycles++;
      end
      if (!out_tready)
        last_ready_low_cycle = cycle;
      if (flow_tvalid) begin
        flow_offered_cycles++;
        if (!flow_tready) begin
          if (!flow_tuser && model.strip_open && !delivered)
            stall_residency++;
          else if (cycle - last_ready_low_cycle <= 32)
            stall_credit++;
          else
            stall_other++;
        end
      end

      // Fail a flow beat that waits long with its rows delivered on both fills,
      // while neither a reset nor the output holds it
      if (flow_tvalid && !flow_tready && !flow_tuser && model.strip_open && delivered
          && rst_n && fill_rst_n && cycle - last_reset_cycle > OUTPUT_LOOKBACK
          && cycle - last_ready_low_cycle > OUTPUT_LOOKBACK) begin
        hold_cycles++;
        if (hold_cycles > hold_worst)
          hold_worst = hold_cycles;
        if (hold_cycles == HOLD_LIMIT)
          fail($sformatf("flow beat of strip %0d row %0d beat %0d waited %0d cycles after running row %0d was delivered on both fills",
                         model.strip_count, model.row, model.beat, HOLD_LIMIT, needed));
      end else
        hold_cycles = 0;

      // Hand the transferred beat to the model
      if (flow_tvalid && flow_tready) begin
        kind = model.flow(flow_tdata, flow_tuser, cycle, e);
        take_model_errors();
        if (kind == 1)
          board_open_strip();
        else if (kind == 2) begin
          mark_conflicts(e);
          foreach (board[i])
            if (board[i].id == e.strip)
              board[i].beats.push_back(e);
          if (e.last && e.row == model.config_now.height - 1)
            strip_end_transfers++;
        end
      end
    end
  end

  always @(posedge clk) begin : output_monitor
    if (checking && out_tvalid && out_tready) begin
      board_check(out_tdata, out_tuser, out_tlast);
      output_beats++;
      last_out_cycle = cycle;
      last_out_time = $realtime;
      steady_snapshot[0] = stall_residency;
      steady_snapshot[1] = stall_credit;
      steady_snapshot[2] = stall_other;
      steady_snapshot[3] = forced_cycles;
      steady_snapshot[4] = conflict_estimate;
      steady_snapshot[5] = flow_offered_cycles;
      if (first_out_cycle < 0) begin
        first_out_cycle = cycle;
        first_out_time = $realtime;
        pixels_steady = 0;
        steady_base = steady_snapshot;
      end
    end
  end

  // Handshake outputs stay low while their domain is in reset
  always @(posedge clk) begin : core_reset_check
    if (checking && !rst_n) begin
      if (flow_tready !== 1'b0)
        fail("flow_tready is not low while rst_n is asserted");
      if (out_tvalid !== 1'b0)
        fail("out_tvalid is not low while rst_n is asserted");
    end
    if (checking && rst_n) begin
      if ($isunknown(flow_tready) || $isunknown(out_tvalid))
        fail("flow_tready or out_tvalid is unknown");
      if (out_tvalid === 1'b1 && $isunknown({out_tdata, out_tuser, out_tlast}))
        fail("out_tdata, out_tuser or out_tlast is unknown in a valid beat");
    end
  end

  for (genvar side = 0; side < 2; side++) begin : fill_monitor
    always @(posedge fill_clk) begin
      if (checking) begin
        if ((!rst_n || !fill_rst_n) && fill_tready[side] !== 1'b0)
          fail($sformatf("fill_%s_tready is not low during a reset", side_name(side)));
        if (rst_n && fill_rst_n && $isunknown(fill_tready[side]))
          fail($sformatf("fill_%s_tready is unknown", side_name(side)));
        if (fill_tvalid[side] && fill_tready[side]) begin
          model.fill(side, fill_tdata[side], fill_tuser[side], cycle);
          last_fill_cycle = cycle;
        end
      end
    end
  end

  // Host tasks

  int host_row;
  int image_epoch;
  int restart_count;
  // Set tuser and tlast on random words past a strip's first, which the block ignores
  bit noisy_flags;

  // Queue the fill of a strip on both sides
  task automatic queue_fill(image_spec_t image, int rows);
    queue_fill_paced(image, rows, 0, 0, 0, 0, 0);
  endtask

  // Queue a fill that starts late and pauses every few rows. Lags and pauses
  // are counted in fill_clk cycles, and the right side pauses half a period
  // of rows after the left.
  task automatic queue_fill_paced(image_spec_t image, int rows, int lag_left, int lag_right,
                                  int pause_rows, int pause_left, int pause_right);
    fill_item_t item;
    int lag [2];
    int pause [2];
    lag[0] = lag_left;
    lag[1] = lag_right;
    pause[0] = pause_left;
    pause[1] = pause_right;
    for (int row = 0; row < rows; row++)
      for (int word = 0; word < 16; word++)
        for (int side = 0; side < 2; side++) begin
          item.data = viu_stimulus::image_word(image, side, host_row + row, word);
          item.user = (row == 0 && word == 0) || (noisy_flags && $urandom_range(63) == 0);
          item.last = (word == 15) || (noisy_flags && $urandom_range(7) == 0);
          item.gap = 0;
          if (row == 0 && word == 0)
            item.gap = lag[side];
          else if (pause_rows > 0 && word == 0 && (row + side * (pause_rows / 2)) % pause_rows == 0)
            item.gap = pause[side];
          fill_queue_push(side, item);
        end
    host_row += rows;
  endtask

  // Queue words without tuser on one side, which the block discards after a reset
  task automatic queue_junk(int side, int count);
    fill_item_t item;
    for (int i = 0; i < count; i++) begin
      item.data = {$urandom, $urandom, $urandom, $urandom};
      item.user = 0;
      item.last = 1'($urandom_range(3) == 0);
      item.gap = 0;
      fill_queue_push(side, item);
    end
  endtask

  // Queue the configuration beat and the flow beats of a strip
  task automatic queue_flow(strip_config_t c, flow_spec_t flow, int rows_sent, int pause_row, int pause_cycles,
                            int gap_before);
    flow_item_t item;
    int beats;
    beats = (c.width + 3) / 4;
    item.data = encode_config(c, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    item.user = 1;
    item.last = 1'($urandom_range(1));
    item.gap = gap_before;
    item.id = flow_next_id++;
    flow_queue.push_back(item);
    for (int y = 0; y < rows_sent; y++)
      for (int b = 0; b < beats; b++) begin
        item.data = viu_stimulus::flow_beat(flow, c, y, b);
        item.user = 0;
        item.last = (b == beats - 1) ? 1'b1 : 1'($urandom_range(7) == 0);
        item.gap = (y == pause_row && b == 0) ? pause_cycles : 0;
        item.id = flow_next_id++;
        flow_queue.push_back(item);
      end
  endtask

  task automatic queue_strip(strip_config_t c, flow_spec_t flow, image_spec_t image);
    queue_fill(image, c.height);
    queue_flow(c, flow, c.height, -1, 0, 0);
  endtask

  function automatic image_spec_t texture(int salt);
    image_spec_t image;
    image.kind = IMAGE_TEXTURE;
    image.seed = seed * 7919 + image_epoch * 101 + salt;
    image.value = 16'h0000;
    return image;
  endfunction

  function automatic image_spec_t random_image(int salt);
    image_spec_t image;
    image.kind = IMAGE_RANDOM;
    image.seed = seed * 7919 + image_epoch * 101 + salt;
    image.value = 16'h0000;
    return image;
  endfunction

  function automatic flow_spec_t flow_of(flow_kind_t kind, int salt, int left_x, int left_y,
                                         int right_x, int right_y, int range);
    flow_spec_t flow;
    flow.kind = kind;
    flow.seed = seed * 104729 + salt;
    flow.left_x = left_x;
    flow.left_y = left_y;
    flow.right_x = right_x;
    flow.right_y = right_y;
    flow.range = range;
    return flow;
  endfunction

  // Wait for every queued strip to leave
  task automatic drain(string label, int limit);
    int waited;
    waited = 0;
    while ((flow_queue.size() > 0 || board_pending() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: output stalled, %0d flow beats still queued, %0d strips incomplete",
                     label, flow_queue.size(), board_pending()));
    repeat (24) @(posedge clk);
    board_retire();
    while (board.size() > 0 && board[0].aborted)
      void'(board.pop_front());
    $display("[%0d] %s done, %0d output beats so far", cycle, label, output_beats);
  endtask

  // Wait for the fill to stall against the ring, so that it runs far ahead
  task automatic wait_fill_ahead(int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 64 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (cycle - last_fill_cycle > 4 || (fill_queue_left.size() == 0 && fill_queue_right.size() == 0))
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // Stream throttles
  task automatic set_traffic(int flow_percent, int left_percent, int right_percent, int out_percent,
                             int long_low_permille);
    flow_valid_percent = flow_percent;
    fill_valid_percent[0] = left_percent;
    fill_valid_percent[1] = right_percent;
    ready_percent = out_percent;
    ready_long_low_permille = long_low_permille;
    if (long_low_permille == 0 && out_percent >= 100)
      ready_hold = 0;
  endtask

  // Resets

  // Whether the current time lies within a few picoseconds of an edge of either clock
  function automatic bit near_edge();
    realtime now;
    realtime clk_offset;
    realtime fill_offset;
    now = $realtime;
    clk_offset = now - $floor(now / (clk_period / 2.0)) * (clk_period / 2.0);
    if (clk_offset < 3ps || clk_period / 2.0 - clk_offset < 3ps)
      return 1;
    if (now >= fill_phase) begin
      fill_offset = (now - fill_phase) - $floor((now - fill_phase) / (FILL_PERIOD / 2.0)) * (FILL_PERIOD / 2.0);
      if (fill_offset < 3ps || FILL_PERIOD / 2.0 - fill_offset < 3ps)
        return 1;
    end
    return 0;
  endfunction

  // Delay that keeps a reset edge off both clocks' edges, so that no edge samples it
  // in the same time step
  task automatic off_edge_delay(realtime delay);
    if (delay > 0.0)
      #(delay);
    while (near_edge())
      #7ps;
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    model.reset_core();
    board.delete();
    row_beats.delete();
    flow_flush = 1;
    fill_flush[0] = 1;
    fill_flush[1] = 1;
    host_row = 0;
    image_epoch++;
    last_reset_cycle = cycle + 1;
  endtask

  task automatic fill_reset_assert();
    fill_rst_n = 1'b0;
    model.reset_fill();
    foreach (board[i])
      if (!board[i].aborted) begin
        board[i].aborted = 1;
        aborted_strips_seen++;
      end
    flow_drop_later_strips();
    fill_flush[0] = 1;
    fill_flush[1] = 1;
    host_row = 0;
    image_epoch++;
    last_reset_cycle = cycle + 1;
  endtask

  // Hold a reset for at least the given time, then release it at an offset after a fill clock edge
  task automatic hold_and_release(bit core, realtime length, realtime release_offset);
    #(length);
    @(posedge fill_clk);
    off_edge_delay(release_offset);
    if (core)
      rst_n = 1'b1;
    else begin
      fill_rst_n = 1'b1;
      model.release_fill();
      flow_withdraw();
    end
    last_reset_cycle = cycle + 1;
  endtask

  // Assert one or both resets, the fill reset a skew after the core reset (before it when negative)
  task automatic pulse_resets(bit core, bit fill, realtime core_length, realtime fill_length,
                              realtime skew, realtime core_release, realtime fill_release);
    fork
      if (core) begin
        if (skew < 0.0)
          off_edge_delay(-skew);
        core_reset_assert();
        hold_and_release(1, core_length, core_release);
      end
      if (fill) begin
        if (skew > 0.0)
          off_edge_delay(skew);
        fill_reset_assert();
        hold_and_release(0, fill_length, fill_release);
      end
    join
  endtask

  // Restart all three streams with a new strip, offered in the first cycle,
  // the fills with a number of words ahead of the strip's first
  task automatic restart(strip_config_t c, flow_spec_t flow, image_spec_t image, int junk_left, int junk_right);
    queue_junk(0, junk_left);
    queue_junk(1, junk_right);
    queue_strip(c, flow, image);
    flow_present();
    fill_present(0);
    fill_present(1);
  endtask

  function automatic realtime random_phase(realtime period);
    return period * (real'($urandom_range(96, 3)) / 100.0);
  endfunction

  // Runs

  // Sustained realistic flow, throughput and activity
  task automatic run_workload();
    strip_config_t c;
    longint cycles;
    real rate;
    set_traffic(100, 100, 100, 100, 0);
    for (int strip = 0; strip < 4; strip++) begin
      c = viu_stimulus::make_config(128, 24, 0, 'h3000 + 'h0800 * strip, 96 + 16 * strip, 0, 512,
                      viu_stimulus::falling_curve());
      queue_strip(c, flow_of(FLOW_SCENE, strip, 4 * strip, 8 + 12 * strip, -8, 0, 0), texture(strip));
    end
    drain("workload", 40000);
    cycles = last_out_cycle - first_out_cycle;
    rate = (cycles > 0) ? real'(pixels_steady) / real'(LANES * cycles) : 0.0;
    $display("workload: %0d pixels in %0d cycles from the first output beat, LANES %0d",
             pixels_steady, cycles, LANES);
    for (int i = 0; i < 6; i++)
      steady_snapshot[i] -= steady_base[i];
    $display("workload stall cycles: conflict %0d (model estimate), forced write %0d (possible), residency %0d, credit %0d, other %0d, of %0d cycles with a flow beat offered",
             steady_snapshot[4], steady_snapshot[3], steady_snapshot[0], steady_snapshot[1],
             steady_snapshot[2], steady_snapshot[5]);
    $display("FIGURE pixels_per_lane_cycle %0.4f", rate);
    $display("FIGURE workload_start_ns %0.1f", first_out_time / 1.0ns);
    $display("FIGURE workload_end_ns %0.1f", last_out_time / 1.0ns);
    if (rate < 0.8)
      $display("note: sustained rate %0.4f is below the goal of 0.8", rate);
  endtask

  // Latency of every conflict-free pixel, first beats of every strip included
  task automatic run_latency();
    strip_config_t c;
    set_traffic(100, 100, 100, 100, 0);
    // Strips with different ramps, curves and fractions back to back
    for (int strip = 0; strip < 5; strip++) begin
      int widths [5] = '{40, 128, 17, 64, 5};
      c = viu_stimulus::make_config(widths[strip], 12, 3 * strip, 'h8000 - 'h1800 * strip, 0,
                      'h2000 * strip, 700 - 300 * strip,
                      (strip % 2 == 0) ? viu_stimulus::falling_curve() : viu_stimulus::random_curve(seed + strip));
      queue_fill(texture(strip), c.height);
    end
    wait_fill_ahead(3000);
    for (int strip = 0; strip < 5; strip++) begin
      int widths [5] = '{40, 128, 17, 64, 5};
      c = viu_stimulus::make_config(widths[strip], 12, 3 * strip, 'h8000 - 'h1800 * strip, 0,
                      'h2000 * strip, 700 - 300 * strip,
                      (strip % 2 == 0) ? viu_stimulus::falling_curve() : viu_stimulus::random_curve(seed + strip));
      queue_flow(c, flow_of(FLOW_SMOOTH, strip, 40 * strip - 80, 16 * strip - 32, 20 - 10 * strip, 24, 0),
                 c.height, -1, 0, 0);
    end
    drain("latency strips", 20000);

    // First beats after a fill reset, with the fill far ahead again
    pulse_resets(0, 1, 0.0ns, reset_min, 0.0ns, 0.0ns, random_phase(FILL_PERIOD));
    c = viu_stimulus::make_config(96, 20, 16, 'h6000, 16, 'h1000, 256, viu_stimulus::falling_curve());
    queue_fill(texture(9), c.height);
    wait_fill_ahead(3000);
    queue_flow(c, flow_of(FLOW_SMOOTH, 9, 30, -20, -30, 20, 0), c.height, -1, 0, 0);
    drain("latency after fill reset", 20000);
  endtask

  // Cases of the worst conflict-free latency

  strip_config_t case_configs [$];
  flow_spec_t case_flows [$];
  int case_gap_low [$];
  int case_gap_high [$];
  int case_lead [$];

  // Add a strip to the case, with its flow beats spaced by low to high idle
  // cycles and lead idle cycles ahead of its configuration beat
  task automatic case_strip(strip_config_t c, flow_spec_t flow, int gap_low, int gap_high, int lead);
    case_configs.push_back(c);
    case_flows.push_back(flow);
    case_gap_low.push_back(gap_low);
    case_gap_high.push_back(gap_high);
    case_lead.push_back(lead);
  endtask

  // Queue a strip's flow with the spacing that the case asks for
  task automatic queue_flow_spaced(strip_config_t c, flow_spec_t flow, int gap_low, int gap_high, int lead);
    int first;
    first = flow_queue.size();
    queue_flow(c, flow, c.height, -1, 0, lead);
    for (int i = first + 1; i < flow_queue.size(); i++)
      flow_queue[i].gap = viu_stimulus::beat_gap(flow.seed, i - first, gap_low, gap_high);
  endtask

  // Run the strips of a case and report its worst latency. The whole fill
  // goes in first and then rests for RESIDENT_MARGIN cycles, so that no
  // write can be forced and the monitor counts every pixel without a
  // conflict. A case must stay within 48 rows for the fill to finish.
  task automatic case_run(string name, int salt);
    latency_case = name;
    case_worst = 0;
    case_worst_pixel = "none";
    case_pixels = 0;
    case_pixels_any = 0;
    $display("[%0d] latency_worst: case %s, %0d strips", cycle, name, case_configs.size());
    foreach (case_configs[i])
      queue_fill(texture(salt + i), case_configs[i].height);
    wait_fill_ahead(4000);
    repeat (int'(RESIDENT_MARGIN) + 8) @(posedge clk);
    foreach (case_configs[i])
      queue_flow_spaced(case_configs[i], case_flows[i], case_gap_low[i], case_gap_high[i], case_lead[i]);
    drain($sformatf("case %s", name), 20000);
    $display("latency_worst: case %s worst %0d cycles at %s, %0d of %0d pixels conflict-free",
             name, case_worst, case_worst_pixel, case_pixels, case_pixels_any);
    if (case_pixels == 0)
      fail($sformatf("latency_worst: case %s measured no conflict-free pixel", name));
    case_configs.delete();
    case_flows.delete();
    case_gap_low.delete();
    case_gap_high.delete();
    case_lead.delete();
  endtask

  // Worst conflict-free latency: row ends, masked groups, spaced flow beats
  // and strip starts, with out_tready always high
  task automatic run_latency_worst();
    strip_config_t c;
    set_traffic(100, 100, 100, 100, 0);

    // Every row width modulo 12, so each lane count meets every row-end group
    for (int width = 1; width <= 12; width++) begin
      c = viu_stimulus::make_config(width, 3, 5 * width, 'h1000 * width, 0, 'h0c00 * width, 90,
                                    viu_stimulus::falling_curve());
      case_strip(c, flow_of(FLOW_SMOOTH, width, 6 * width - 36, 0, 20 - 3 * width, 0, 0), 0, 0, 0);
    end
    case_run("row ends, W 1 to 12", 100);

    // Wide rows ending in one to four pixels of their last beat
    for (int strip = 0; strip < 8; strip++) begin
      int widths [8] = '{13, 14, 15, 16, 125, 126, 127, 128};
      c = viu_stimulus::make_config(widths[strip], 3, (strip < 4) ? 40 : 0, 'h9000 - 'h1400 * strip, 0,
                                    'h2000 * strip, -40, viu_stimulus::random_curve(seed + strip));
      case_strip(c, flow_of(FLOW_SMOOTH, 20 + strip, 10 * strip - 40, 8, -30, -8, 0), 0, 0, 0);
    end
    case_run("row ends, wide rows", 200);

    // Flow beats one at a time, so that groups form with no beat waiting
    for (int strip = 0; strip < 8; strip++) begin
      int widths [8] = '{128, 128, 128, 37, 10, 7, 5, 4};
      int heights [8] = '{3, 3, 3, 4, 6, 6, 6, 6};
      int low [8] = '{1, 2, 3, 0, 0, 0, 1, 0};
      int high [8] = '{1, 2, 3, 3, 2, 3, 1, 1};
      c = viu_stimulus::make_config(widths[strip], heights[strip], (widths[strip] < 128) ? 30 : 0,
                                    'h7000, 0, 'h4000, 64, viu_stimulus::falling_curve());
      case_strip(c, flow_of(FLOW_SMOOTH, 30 + strip, 24, -16, -24, 16, 0), low[strip], high[strip], 0);
    end
    case_run("spaced flow beats", 300);

    // Short strips, most of them back to back, each started by its
    // configuration beat, with vertical flow that clamps every sample at the
    // top or the bottom
    for (int strip = 0; strip < 20; strip++) begin
      int widths [10] = '{4, 5, 7, 9, 128, 1, 6, 13, 64, 3};
      int vertical;
      vertical = (strip % 2 == 0) ? -400 : 400;
      c = viu_stimulus::make_config(widths[strip % 10], 1 + strip % 2, 11 * (strip % 10), 'h8000, 0,
                                    'h0800 * strip, 32, viu_stimulus::falling_curve());
      case_strip(c, flow_of(FLOW_SMOOTH, 40 + strip, 0, vertical, 0, vertical, 0), 0, (strip % 3 == 2) ? 2 : 0,
                 (strip % 5 == 4) ? 30 : 0);
    end
    case_run("strip starts", 400);

    // Samples clamped at the top of their reach, which from row 15 on moves
    // down one row with every row
    for (int strip = 0; strip < 2; strip++) begin
      int widths [2] = '{3, 16};
      c = viu_stimulus::make_config(widths[strip], 24, 10 + 50 * strip, 'h8000, 0, 'h8000, 0,
                                    viu_stimulus::falling_curve());
      case_strip(c, flow_of(FLOW_CONSTANT, 0, 16 * strip, -32768, -16 * strip, -32768, 0), 0, 0, 0);
    end
    case_run("clamped at the top", 500);

    // Samples clamped to a strip's last row
    c = viu_stimulus::make_config(7, 24, 90, 'h8000, 0, 'h8000, 0, viu_stimulus::falling_curve());
    case_strip(c, flow_of(FLOW_CONSTANT, 0, 0, 32767, 0, 32767, 0), 0, 0, 0);
    c = viu_stimulus::make_config(48, 20, 20, 'h6000, 0, 'h3000, 100, viu_stimulus::falling_curve());
    case_strip(c, flow_of(FLOW_SMOOTH, 61, -16, 400, 16, 400, 0), 0, 0, 0);
    case_run("clamped at the bottom", 600);

    $display("latency_worst: worst %0d cycles in case %s, bound %0d", latency_worst, latency_worst_case,
             LATENCY_BOUND);
  endtask

  // Bank conflicts, forced writes and back-pressure
  task automatic run_conflict();
    strip_config_t c;
    set_traffic(100, 100, 100, 100, 0);
    c = viu_stimulus::make_config(48, 20, 8, 'h8000, 64, 'h4000, 128, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_CONFLICT, 1, 0, 0, 0, 0, 0), texture(1));
    drain("conflicting lanes", 20000);

    // Each image's full flow in turn, so that lanes meet on both rows' banks of a
    // word, with slow fills so that writes are forced between the reads
    set_traffic(100, 30, 30, 100, 0);
    c = viu_stimulus::make_config(48, 12, 8, 'h0000, 0, 'h4000, 128, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_CONFLICT, 14, 0, 0, 0, 0, 0), random_image(14));
    c = viu_stimulus::make_config(48, 12, 8, 'hffff, 0, 'hc000, -128, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_CONFLICT, 15, 0, 0, 0, 0, 0), random_image(15));
    drain("conflicting lanes at full flow", 20000);
    set_traffic(100, 100, 100, 100, 0);

    // Throttle one fill to a quarter, so that beats wait for rows and writes are forced
    set_traffic(100, 25, 100, 100, 0);
    c = viu_stimulus::make_config(64, 24, 0, 'h5000, -32, 'h8000, -64, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_SCENE, 2, 0, 4, 0, 0, 0), texture(2));
    drain("left fill at 25%", 40000);
    set_traffic(100, 100, 25, 100, 0);
    c = viu_stimulus::make_config(40, 20, 30, 'h2000, 128, 'h0000, 700, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_SCENE, 3, 0, -8, 0, 0, 0), texture(3));
    drain("right fill at 25%", 40000);

    // Output back-pressure, random and in long low periods
    set_traffic(80, 90, 90, 50, 8);
    c = viu_stimulus::make_config(40, 16, 4, 'hc000, -200, 'hffff, -600, viu_stimulus::random_curve(seed));
    queue_strip(c, flow_of(FLOW_SCENE, 4, 0, 8, 0, 0, 0), texture(4));
    c = viu_stimulus::make_config(33, 12, 90, 'h1000, 300, 'h0100, 900, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_CONFLICT, 5, 0, 0, 0, 0, 0), texture(5));
    drain("back-pressure", 40000);

    // Gaps in both fills, so that beats wait for rows on either side
    set_traffic(100, 45, 60, 100, 0);
    c = viu_stimulus::make_config(96, 24, 16, 'h6000, 40, 'h3000, 200, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_SCENE, 6, 0, 12, 0, 0, 0), texture(6));
    c = viu_stimulus::make_config(20, 10, 100, 'h9000, -60, 'h7000, -300, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_SCENE, 7, 0, -16, 0, 0, 0), texture(7));
    drain("both fills with gaps", 40000);

    // Long pauses in each fill, at different rows on the two sides
    set_traffic(100, 100, 100, 100, 0);
    c = viu_stimulus::make_config(64, 30, 0, 'h8000, -20, 'h8000, 100, viu_stimulus::falling_curve());
    queue_fill_paced(texture(8), c.height, 0, 0, 6, 300, 180);
    queue_flow(c, flow_of(FLOW_SCENE, 8, 0, -10, 0, 0, 0), c.height, -1, 0, 0);
    c = viu_stimulus::make_config(128, 20, 0, 'h4000, 64, 'hc000, -300, viu_stimulus::falling_curve());
    queue_fill_paced(texture(9), c.height, 0, 0, 7, 60, 450);
    queue_flow(c, flow_of(FLOW_SMOOTH, 9, 0, 20, 0, -20, 0), c.height, -1, 0, 0);
    drain("fills pausing every few rows", 40000);

    // Fills that start late, on one side or on both, with output back-pressure
    c = viu_stimulus::make_config(48, 20, 40, 'h5800, 0, 'h2000, 400, viu_stimulus::falling_curve());
    queue_fill_paced(texture(10), c.height, 500, 0, 0, 0, 0);
    queue_flow(c, flow_of(FLOW_SCENE, 10, 0, 6, 0, 0, 0), c.height, -1, 0, 0);
    c = viu_stimulus::make_config(33, 6, 7, 'h8000, 0, 'h8000, 0, viu_stimulus::random_curve(seed + 11));
    queue_fill_paced(texture(11), c.height, 0, 700, 0, 0, 0);
    queue_flow(c, flow_of(FLOW_RANDOM, 11, 0, 0, 0, 0, 200), c.height, -1, 0, 0);
    c = viu_stimulus::make_config(128, 18, 0, 'h7000, 16, 'h9000, -128, viu_stimulus::falling_curve());
    queue_fill_paced(texture(12), c.height, 350, 420, 9, 200, 40);
    queue_flow(c, flow_of(FLOW_SCENE, 12, 0, -6, 0, 0, 0), c.height, -1, 0, 0);
    drain("late fills", 40000);
    set_traffic(100, 100, 100, 70, 0);
    c = viu_stimulus::make_config(72, 16, 20, 'h3000, 100, 'h6000, 100, viu_stimulus::falling_curve());
    queue_fill_paced(texture(13), c.height, 250, 600, 4, 120, 90);
    queue_flow(c, flow_of(FLOW_SCENE, 13, 0, 3, 0, 0, 0), c.height, -1, 0, 0);
    drain("late fills with back-pressure", 40000);
    set_traffic(100, 100, 100, 100, 0);
  endtask

  // Strip sequences, ring reuse and pauses
  task automatic run_strips();
    strip_config_t c;
    flow_spec_t flow;
    image_spec_t image;
    set_traffic(100, 100, 100, 100, 0);
    noisy_flags = 1;

    // Words without tuser ahead of the first strip after the reset at time 0
    queue_junk(0, 3 + seed % 5);
    queue_junk(1, 17);

    // Back-to-back strips with different configurations
    for (int strip = 0; strip < 8; strip++) begin
      int widths [8] = '{128, 1, 5, 77, 4, 128, 31, 64};
      c = viu_stimulus::random_config(seed * 31 + strip, 128, 5);
      c.width = widths[strip];
      queue_strip(c, flow_of(FLOW_RANDOM, 10 + strip, 0, 0, 0, 0, 200), random_image(strip));
    end
    drain("mixed strips", 20000);

    // A strip cut short by the next configuration beat at a row boundary
    c = viu_stimulus::make_config(24, 10, 12, 'h4000, 0, 'h4000, 0, viu_stimulus::falling_curve());
    queue_fill(texture(20), c.height);
    queue_flow(c, flow_of(FLOW_SCENE, 20, 0, 0, 0, 0, 0), 6, -1, 0, 0);
    c = viu_stimulus::make_config(24, 6, 12, 'h9000, 0, 'hc000, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_SCENE, 21, 0, 0, 0, 0, 0), texture(21));
    drain("truncated strip", 20000);

    // H = 100 then H = 40 with a long flow pause, over images whose bits flip
    // between uses of a ring slot
    image.kind = IMAGE_FLIP;
    image.seed = seed;
    image.value = 16'h0000;
    c = viu_stimulus::make_config(128, 100, 0, 'h8000, 0, 'h8000, 0, viu_stimulus::falling_curve());
    flow = flow_of(FLOW_SCENE, 30, 0, 24, 0, 0, 0);
    queue_fill(image, c.height);
    queue_flow(c, flow, c.height, 49, 200, 0);
    c = viu_stimulus::make_config(128, 40, 0, 'h7000, 16, 'h2000, 300, viu_stimulus::falling_curve());
    queue_fill(image, c.height);
    queue_flow(c, flow_of(FLOW_SCENE, 31, 0, -24, 0, 0, 0), c.height, -1, 0, 0);
    drain("H 100 then H 40 with a pause", 40000);

    // Strips of 8 rows with the fill far ahead
    for (int strip = 0; strip < 10; strip++) begin
      c = viu_stimulus::make_config(64, 8, 2 * strip, 'h1000 * strip, 0, 'h1800 * strip, 0, viu_stimulus::falling_curve());
      queue_fill(texture(40 + strip), c.height);
    end
    wait_fill_ahead(3000);
    for (int strip = 0; strip < 10; strip++) begin
      c = viu_stimulus::make_config(64, 8, 2 * strip, 'h1000 * strip, 0, 'h1800 * strip, 0, viu_stimulus::falling_curve());
      queue_flow(c, flow_of(FLOW_SCENE, 40 + strip, 0, 40 - 8 * strip, 0, 0, 0), c.height, -1, 0, 0);
    end
    drain("strips of 8 rows", 20000);
  endtask

  // Identity strips, clamps at every edge, seams and column offsets
  task automatic run_edges();
    strip_config_t c;
    image_spec_t image;
    set_traffic(100, 100, 100, 100, 0);
    image = random_image(1);

    // Zero flow returns the left image unchanged
    c = viu_stimulus::make_config(128, 1, 0, 'h8000, 0, 0, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_ZERO, 0, 0, 0, 0, 0, 0), image);
    c = viu_stimulus::make_config(128, 3, 0, 'h8000, 0, 0, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_ZERO, 0, 0, 0, 0, 0, 0), image);
    c = viu_stimulus::make_config(128, 100, 0, 'h8000, 0, 0, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_ZERO, 0, 0, 0, 0, 0, 0), image);
    drain("identity strips", 20000);

    // One sixteenth and half a pixel up and down on the first and last rows
    for (int step = 0; step < 4; step++) begin
      int vertical [4] = '{1, -1, 8, -8};
      c = viu_stimulus::make_config(32, 6, 40, 'hffff, 0, 0, 0, viu_stimulus::falling_curve());
      queue_strip(c, flow_of(FLOW_CONSTANT, 0, 0, vertical[step], 0, vertical[step], 0), random_image(step));
      c = viu_stimulus::make_config(32, 6, 40, 'h0000, 0, 'hffff, 0, viu_stimulus::falling_curve());
      queue_strip(c, flow_of(FLOW_CONSTANT, 0, 0, vertical[step], 0, vertical[step], 0), random_image(step));
    end
    drain("small vertical flow at strip edges", 20000);

    // Two strips across a seam with -8 pixel flow
    c = viu_stimulus::make_config(64, 4, 0, 'hffff, 0, 0, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_CONSTANT, 0, -128, 0, -128, 0, 0), random_image(5));
    c = viu_stimulus::make_config(64, 4, 8, 'hffff, 0, 0, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_CONSTANT, 0, -128, 0, -128, 0, 0), random_image(5));
    c = viu_stimulus::make_config(64, 4, 64, 'h8000, 0, 'h8000, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_CONSTANT, 0, -128, 0, -128, 0, 0), random_image(6));
    drain("seam", 20000);

    // Column offsets near 127
    c = viu_stimulus::make_config(4, 2, 127, 'h8000, 0, 'h4000, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_ZERO, 0, 0, 0, 0, 0, 0), random_image(7));
    c = viu_stimulus::make_config(16, 3, 120, 'h8000, 0, 'h4000, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_RANDOM, 7, 0, 0, 0, 0, 64), random_image(7));
    c = viu_stimulus::make_config(128, 2, 126, 'h0000, 512, 'hff00, -512, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_SMOOTH, 8, 0, 0, 0, 0, 0), random_image(8));
    drain("column offset near 127", 20000);

    // Flow that clamps on every side
    c = viu_stimulus::make_config(16, 40, 60, 'h8000, 0, 'h8000, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_EXTREME, 9, 0, 0, 0, 0, 0), random_image(9));
    c = viu_stimulus::make_config(9, 2, 0, 'h4000, 4096, 'h8000, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_EXTREME, 10, 0, 0, 0, 0, 0), random_image(10));
    drain("clamped flow", 20000);

    // A strip of more than 8192 rows, with vertical flow both ways
    c = viu_stimulus::make_config(4, 8200, 60, 'h8000, 0, 'h8000, 0, viu_stimulus::falling_curve());
    queue_strip(c, flow_of(FLOW_RANDOM, 11, 0, 0, 0, 0, 260), random_image(11));
    drain("strip of 8200 rows", 400000);
  endtask

  // Occlusion weights, zero weight sums and saturated ramps
  task automatic run_weights();
    strip_config_t c;
    set_traffic(100, 100, 100, 100, 0);
    noisy_flags = 1;

    // Right share 0 at the first column and a left flow selecting a zero entry
    c = viu_stimulus::make_config(32, 3, 48, 'hffff, 0, 0, 2048,
                    viu_stimulus::curve_of(200, 180, 160, 140, 120, 100, 80, 60, 40, 30, 20, 10, 5, 3, 1, 0));
    queue_strip(c, flow_of(FLOW_CONSTANT, 0, 600, -40, -20, 3, 0), random_image(1));

    // Both sides selecting zero entries
    c = viu_stimulus::make_config(32, 3, 48, 'h8000, -512, 'h8000, 0,
                    viu_stimulus::curve_of(9, 0, 200, 0, 150, 0, 0, 7, 0, 99, 0, 0, 3, 0, 0, 0));
    queue_strip(c, flow_of(FLOW_CONSTANT, 0, 40, 0, -50, -60, 0), random_image(2));
    c = viu_stimulus::make_config(32, 3, 48, 'h8000, 0, 'h3000, 300,
                    viu_stimulus::curve_of(9, 0, 200, 0, 150, 0, 0, 7, 0, 99, 0, 0, 3, 0, 0, 0));
    queue_strip(c, flow_of(FLOW_RANDOM, 3, 0, 0, 0, 0, 600), random_image(3));

    // Ramp and fraction at their ends, negative and saturating steps
    for (int step = 0; step < 8; step++) begin
      int frac_start [8] = '{0, 65535, 65535, 0, 32768, 100, 65000, 30000};
      int frac_step [8] = '{0, 0, -2048, 32767, -32768, -1, 1, 700};
      int ramp_start [8] = '{65535, 0, 0, 65535, 65535, 32768, 0, 200};
      int ramp_step [8] = '{0, 0, 32767, -32768, -2048, 1000, -1, -3};
      c = viu_stimulus::make_config(32 + 12 * step, 3, 7 * step, frac_start[step], frac_step[step],
                      ramp_start[step], ramp_step[step], viu_stimulus::random_curve(seed * 3 + step));
      queue_strip(c, flow_of(FLOW_RANDOM, 4 + step, 0, 0, 0, 0, 300 + 100 * step), random_image(4 + step));
    end
    drain("weights", 20000);

    // Small weights on both sides with the ramp swept over its range
    for (int step = 0; step < 4; step++) begin
      c = viu_stimulus::make_config(128, 12, 0, 'h8000, 0, 'h4100 * step, 515 - 128 * step,
                                    viu_stimulus::small_curve(seed * 5 + step));
      queue_strip(c, flow_of(FLOW_RANDOM, 20 + step, 0, 0, 0, 0, 280), random_image(20 + step));
    end
    drain("small weights", 20000);
  endtask

  // Random strips under random throttles on every stream
  task automatic run_random();
    strip_config_t c;
    flow_kind_t kinds [5] = '{FLOW_SCENE, FLOW_RANDOM, FLOW_SMOOTH, FLOW_CONFLICT, FLOW_EXTREME};
    noisy_flags = 1;
    queue_junk(0, $urandom_range(40, 1));
    queue_junk(1, $urandom_range(40, 1));
    for (int strip = 0; strip < 30; strip++) begin
      if (strip % 5 == 0) begin
        drain($sformatf("random strips to %0d", strip), 40000);
        set_traffic($urandom_range(100, 40), $urandom_range(100, 30), $urandom_range(100, 30),
                    $urandom_range(100, 40), (strip % 10 == 5) ? 4 : 0);
      end
      c = viu_stimulus::random_config(seed * 7 + strip, 128, 20);
      queue_strip(c, flow_of(kinds[$urandom_range(4)], 900 + strip, 0, 0, 0, 0, $urandom_range(600, 8)),
                  (strip % 2 == 0) ? random_image(900 + strip) : texture(900 + strip));
    end
    drain("random strips", 40000);
    set_traffic(100, 100, 100, 100, 0);
  endtask

  // Queue one strip or two for a reset to cut
  task automatic reset_traffic(int salt, bit two_strips);
    strip_config_t c;
    c = viu_stimulus::random_config(seed * 1009 + salt, 48, 10);
    c.height = max_int(c.height, 3);
    queue_strip(c, flow_of(FLOW_SCENE, salt, 0, 0, 0, 0, 0), random_image(salt));
    if (two_strips) begin
      c = viu_stimulus::random_config(seed * 1013 + salt, 48, 6);
      queue_strip(c, flow_of(FLOW_RANDOM, salt + 1, 0, 0, 0, 0, 300), random_image(salt + 1));
    end
  endtask

  // Restart after a reset with a small strip, and check it exactly. Three
  // restarts in four put words without tuser ahead of the strip's first word,
  // on one side or on both in different numbers.
  task automatic reset_restart(string label, int salt);
    strip_config_t c;
    int junk [2];
    junk[0] = 0;
    junk[1] = 0;
    case (restart_count % 4)
      1: junk[0] = $urandom_range(40, 1);
      2: junk[1] = $urandom_range(40, 1);
      3: begin
        junk[0] = $urandom_range(30, 1);
        junk[1] = junk[0] + $urandom_range(20, 1);
        if (restart_count % 8 == 7)
          junk = '{junk[1], junk[0]};
      end
      default: ;
    endcase
    restart_count++;
    c = viu_stimulus::random_config(seed * 1019 + salt, 40, 5);
    restart(c, flow_of(FLOW_SCENE, salt + 2, 0, 0, 0, 0, 0), random_image(salt + 2), junk[0], junk[1]);
    drain($sformatf("%s (%0d and %0d words before tuser)", label, junk[0], junk[1]), 20000);
  endtask

  // Run one reset case from traffic to restart
  task automatic reset_case(string label, bit core, bit fill, int trigger, int delay_cycles,
                            realtime assert_phase, realtime core_length, realtime fill_length,
                            realtime skew, realtime release_offset, int salt);
    int count;
    case (trigger)
      // Mid-strip, a number of cycles after the first output beat
      0: begin
        count = output_beats;
        reset_traffic(salt, 0);
        while (output_beats == count)
          @(posedge clk);
      end
      // Around the configuration beat that follows a strip's last flow beat
      1: begin
        count = strip_end_transfers;
        reset_traffic(salt, 1);
        while (strip_end_transfers == count)
          @(posedge clk);
      end
      // A number of cycles after the traffic starts
      default: reset_traffic(salt, 1'($urandom_range(1)));
    endcase
    repeat (delay_cycles) @(posedge clk);
    off_edge_delay(assert_phase);
    pulse_resets(core, fill, core_length, fill_length, skew,
                 (release_offset < 0.0) ? random_phase(FILL_PERIOD) : release_offset,
                 (release_offset < 0.0) ? random_phase(FILL_PERIOD) : release_offset);
    reset_restart(label, salt);
  endtask

  task automatic run_reset_core();
    for (int i = 0; i < 14; i++) begin
      realtime length;
      set_traffic(70 + 10 * (i % 4), 60 + 10 * (i % 5), 100, (i % 3 == 0) ? 60 : 100, 0);
      length = (i % 2 == 0) ? reset_min : reset_min + 1ns * $urandom_range(40);
      reset_case($sformatf("core reset %0d", i), 1, 0, i % 3, $urandom_range(40), random_phase(clk_period),
                 length, 0.0ns, 0.0ns, -1.0ns, 100 + 10 * i);
    end
    // Release swept across the fill clock's phases
    set_traffic(100, 100, 100, 100, 0);
    for (int i = 0; i < 10; i++) begin
      reset_traffic(300 + i, 0);
      repeat (20 + 13 * i) @(posedge clk);
      off_edge_delay(random_phase(clk_period));
      fork
        begin
          core_reset_assert();
          #(reset_min);
          @(posedge fill_clk);
          off_edge_delay(FILL_PERIOD * (real'(i) + 0.5) / 10.0);
          rst_n = 1'b1;
          last_reset_cycle = cycle + 1;
        end
      join
      reset_restart($sformatf("core reset release phase %0d", i), 300 + i);
    end
  endtask

  task automatic run_reset_fill();
    // Random cases mid-strip
    for (int i = 0; i < 6; i++) begin
      set_traffic(80 + 5 * (i % 4), 70 + 10 * (i % 3), 90, (i % 2 == 0) ? 70 : 100, 0);
      reset_case($sformatf("fill reset %0d", i), 0, 1, i % 3, $urandom_range(30), random_phase(clk_period),
                 0.0ns, (i % 2 == 0) ? reset_min : reset_min + 1ns * $urandom_range(30), 0.0ns, -1.0ns, 200 + 10 * i);
    end

    // Assertion stepped across one clk period, release across one fill_clk period
    set_traffic(100, 100, 100, 100, 0);
    for (int i = 0; i < 10; i++)
      reset_case($sformatf("fill reset phase %0d", i), 0, 1, 0, 5 + i,
                 clk_period * (real'(i) + 0.5) / 10.0, 0.0ns, reset_min, 0.0ns,
                 FILL_PERIOD * (real'(9 - i) + 0.5) / 10.0, 400 + 10 * i);

    // Each issued-pixel count mod 4 on a wide strip
    for (int i = 0; i < 8; i++) begin
      strip_config_t c;
      int count;
      count = output_beats;
      c = viu_stimulus::make_config(128, 6, 0, 'h8000, 0, 'h8000, 0, viu_stimulus::falling_curve());
      queue_strip(c, flow_of(FLOW_SMOOTH, 500 + i, 0, 0, 0, 0, 0), texture(500 + i));
      while (output_beats < count + 40)
        @(posedge clk);
      repeat (i) @(posedge clk);
      off_edge_delay(random_phase(clk_period));
      pulse_resets(0, 1, 0.0ns, reset_min, 0.0ns, 0.0ns, random_phase(FILL_PERIOD));
      reset_restart($sformatf("fill reset at offset %0d", i), 500 + i);
    end

    // Each cycle around a configuration beat, including while it is held
    for (int i = 0; i < 10; i++)
      reset_case($sformatf("fill reset around configuration %0d", i), 0, 1, 1, i,
                 random_phase(clk_period), 0.0ns, reset_min, 0.0ns, -1.0ns, 600 + 10 * i);
  endtask

  task automatic run_reset_both();
    for (int i = 0; i < 12; i++) begin
      realtime skew;
      realtime core_length;
      realtime fill_length;
      set_traffic(90, 80, 90, (i % 3 == 0) ? 60 : 100, 0);
      case (i % 4)
        0: skew = 0.0ns;
        1: skew = 1ps * $urandom_range(6000, 100);
        2: skew = -1ps * $urandom_range(6000, 100);
        default: skew = 1ps * $urandom_range(2000);
      endcase
      core_length = (i % 2 == 0) ? reset_min : reset_min + 1ns * $urandom_range(20);
      fill_length = (i % 3 == 1) ? reset_min : reset_min + 1ns * $urandom_range(20);
      reset_case($sformatf("both resets %0d", i), 1, 1, i % 3, $urandom_range(40), random_phase(clk_period),
                 core_length, fill_length, skew, -1.0ns, 700 + 10 * i);
    end
  endtask

  // Main sequence

  initial begin : watchdog
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 400;
    #(1us * limit_us);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($urandom(seed));
    clk_period = period_ns * 1ns;
    fill_phase = 1ps * $urandom_range(1249, 1);
    if (int'(fill_phase / 1ps) % 125 == 0)
      fill_phase += 7ps;
    reset_min = 10ns;
    if (10.0 * clk_period > reset_min)
      reset_min = 10.0 * clk_period;
    if (8.0 * FILL_PERIOD > reset_min)
      reset_min = 8.0 * FILL_PERIOD;

    model = new();
    errors = 0;
    checking = 0;
    cycle = 0;
    fill_cycle = 0;
    host_row = 0;
    image_epoch = 0;
    restart_count = 0;
    noisy_flags = 0;
    flow_valid_percent = 100;
    fill_valid_percent[0] = 100;
    fill_valid_percent[1] = 100;
    ready_percent = 100;
    ready_long_low_permille = 0;
    ready_hold = 0;
    flow_flush = 0;
    fill_flush[0] = 0;
    fill_flush[1] = 0;
    fill_head_started[0] = 0;
    fill_head_started[1] = 0;
    fill_gap[0] = 0;
    fill_gap[1] = 0;
    flow_head_started = 0;
    flow_gap = 0;
    flow_next_id = 0;
    flow_presented_id = -1;
    last_forced_cycle = -1000000;
    last_reset_cycle = 0;
    last_ready_low_cycle = -1000000;
    last_fill_cycle = -1000000;
    first_out_cycle = -1;
    last_out_cycle = 0;
    strip_end_transfers = 0;
    output_beats = 0;
    closed_beats = 0;
    aborted_strips_seen = 0;
    latency_worst = 0;
    latency_worst_any = 0;
    latency_pixels = 0;
    latency_pixels_any = 0;
    latency_worst_case = "";
    latency_case = "";
    case_worst = 0;
    case_worst_pixel = "";
    case_pixels = 0;
    case_pixels_any = 0;
    pixels_out = 0;
    pixels_steady = 0;
    conflict_estimate = 0;
    stall_residency = 0;
    stall_credit = 0;
    stall_other = 0;
    forced_cycles = 0;
    flow_offered_cycles = 0;
    hold_cycles = 0;
    hold_worst = 0;
    for (int i = 0; i < 6; i++) begin
      steady_snapshot[i] = 0;
      steady_base[i] = 0;
    end

    rst_n = 1'b0;
    fill_rst_n = 1'b0;
    flow_tvalid = 1'b0;
    flow_tdata = '0;
    flow_tuser = 1'b0;
    flow_tlast = 1'b0;
    for (int side = 0; side < 2; side++) begin
      fill_tvalid[side] = 1'b0;
      fill_tdata[side] = '0;
      fill_tuser[side] = 1'b0;
      fill_tlast[side] = 1'b0;
    end
    out_tready = 1'b1;
    $display("viu_tb: test %s, seed %0d, LANES %0d, clk %0.3f ns, fill_clk 1.250 ns from %0.3f ns",
             test_name, seed, LANES, clk_period / 1.0ns, fill_phase / 1.0ns);

    // Start from both resets
    clocks_running = 1;
    #(2ns);
    checking = 1;
    #(reset_min + 1ns * $urandom_range(10));
    off_edge_delay(random_phase(clk_period));
    rst_n = 1'b1;
    off_edge_delay(random_phase(FILL_PERIOD));
    fill_rst_n = 1'b1;
    model.release_fill();
    last_reset_cycle = cycle + 1;
    repeat (3) @(posedge clk);

    case (test_name)
      "workload": run_workload();
      "latency": begin
        run_latency();
        run_latency_worst();
      end
      "latency_worst": run_latency_worst();
      "conflict": run_conflict();
      "strips": run_strips();
      "edges": run_edges();
      "weights": run_weights();
      "random": run_random();
      "reset_core": run_reset_core();
      "reset_fill": run_reset_fill();
      "reset_both": run_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("latency: worst %0d cycles over %0d conflict-free pixels, worst %0d over all %0d pixels",
             latency_worst, latency_pixels, latency_worst_any, latency_pixels_any);
    if (latency_pixels > 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    $display("flow: longest wait of a beat with its rows delivered %0d cycles (limit %0d)", hold_worst, HOLD_LIMIT);
    $display("viu_tb: %0d output beats, %0d pixels, %0d cycles, %0d aborted strips, %0d beats closed early, %0d errors",
             output_beats, pixels_out, cycle, aborted_strips_seen, closed_beats, errors);
    if (errors == 0 && output_beats > 0)
      $display("BENCH PASS");
    else begin
      if (output_beats == 0)
        $error("viu_tb: no output beat was checked");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
