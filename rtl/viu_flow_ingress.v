// viu flow ingress and grouping

module viu_flow_ingress #(
    parameter LANES = 3
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                abort,
    input  wire                scan_en,
    input  wire [255:0]        flow_tdata,
    input  wire                flow_tuser,
    input  wire                flow_tvalid,
    output reg                 ready,
    input  wire [6:0]          width_m1,
    input  wire [15:0]         height_m1,
    input  wire [6:0]          col_offset,
    input  wire [17:0]         base,
    input  wire [17:0]         base_next,
    input  wire [23:0]         frac_first,
    input  wire [24*LANES-1:0] frac_multiple,
    input  wire [23:0]         ramp_first,
    input  wire [24*LANES-1:0] ramp_multiple,
    output wire                apply,
    output wire [255:0]        config_beat,
    input  wire [35:0]         resident,
    input  wire [4:0]          credits,
    input  wire                credit_return,
    input  wire                advance,
    input  wire                forming,
    output reg  [64*LANES-1:0] group_flow,
    output reg  [8*LANES-1:0]  group_column,
    output reg  [15:0]         group_y,
    output reg  [8*LANES-1:0]  group_frac,
    output reg  [8*LANES-1:0]  group_ramp,
    output wire                issue,
    output wire                issue_reserve,
    output wire [LANES+4:0]    issue_group,
    output wire [17:0]         issue_row,
    output wire [17:0]         oldest_row,
    output reg                 waiting,
    output reg  [17:0]         need_row
);

    // Skid entries: three with LANES = 3, where a group can span two beats
    localparam       DEPTH = (LANES == 3) ? 3 : 2;
    localparam [2:0] SIZE  = DEPTH;

    function [1:0] wrap;
        input [2:0] index;
        begin
            if (index >= SIZE) begin
                wrap = index[1:0] - SIZE[1:0];
            end else begin
                wrap = index[1:0];
            end
        end
    endfunction

    // Queue: flow beats from head on, then at most one held configuration
    reg [1:0] head;
    reg [1:0] beats;
    reg       held;
    reg [3:0] pixels;

    // Acceptance state
    reg        accepting;
    reg [4:0]  accept_beat;
    reg [15:0] accept_y;
    reg [17:0] accept_row;

    // Grouping state
    reg [6:0]  form_x;
    reg [15:0] form_y;
    reg [17:0] form_row;
    reg [23:0] frac_sum;
    reg [23:0] ramp_sum;

    // Group register G
    reg             group_valid;
    reg [LANES-1:0] group_mask;
    reg [1:0]       group_slot;
    reg             group_row_end;
    reg             group_first;
    reg             group_close;
    reg             group_reserve;
    reg [17:0]      group_row;
    reg             close_pending;
    reg             abort_seen;

    // Classify the transfer of this cycle
    wire transfer        = flow_tvalid && ready;
    wire transfer_config = transfer && flow_tuser;
    wire arrive          = transfer && !flow_tuser && accepting;

    wire [6:0] beat_left   = width_m1 - {accept_beat, 2'b00};
    wire [2:0] beat_pixels = (beat_left >= 7'd3) ? 3'd4 : beat_left[2:0] + 3'd1;
    wire       row_last    = (accept_beat == width_m1[6:2]);
    wire       strip_last  = row_last && (accept_y == height_m1);

    // Skid entries behind clock gates
    wire [1:0]   tail  = wrap({1'b0, head} + {1'b0, beats});
    wire         store = arrive || transfer_config;
    wire [255:0] entry [0:3];

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : skid
            localparam [1:0] SLOT = index;

            wire        entry_clk;
            reg [255:0] beat;

            viu_clock_gate gate (
                .clk       (clk),
                .enable    (store && tail == SLOT),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                beat <= flow_tdata;
            end

            assign entry[index] = beat;
        end

        // Pad the index range to a power of two
        for (index = DEPTH; index < 4; index = index + 1) begin : unused_slot
            assign entry[index] = entry[DEPTH-1];
        end
    endgenerate

    // Head beat and the one behind it, from the skid or from the port
    wire [1:0]   second      = wrap({1'b0, head} + 3'd1);
    wire [255:0] head_beat   = (beats != 2'd0) ? entry[head] : flow_tdata;
    wire [255:0] second_beat = (beats >= 2'd2) ? entry[second] : flow_tdata;

    // Pixels a group can take from the head beat and the next one
    reg  [6:0] row_rest;
    wire       row_start = (form_x == 7'd0);
    wire [1:0] offset    = (LANES == 4) ? 2'd0 : form_x[1:0];
    wire [6:0] row_left  = row_rest;
    wire [2:0] head_room = 3'd4 - {1'b0, offset};
    wire       head_ends = (row_left < {4'd0, head_room});
    wire [2:0] head_take = head_ends ? row_left[2:0] + 3'd1 : head_room;
    wire [6:0] past_head = row_left + 7'd1 - {4'd0, head_room};
    wire [2:0] more_take = (LANES == 4 || head_ends) ? 3'd0 :
                           (past_head >= 7'd4) ? 3'd4 : past_head[2:0];

    function [2:0] limit;
        input [3:0] available;
        begin
            limit = (available > LANES) ? LANES[2:0] : available[2:0];
        end
    endfunction

    // Work out both cases, with and without a beat arriving now, from registers
    wire [2:0] take_stay   = (beats == 2'd0) ? 3'd0 :
                             limit({1'b0, head_take} + ((beats >= 2'd2) ? {1'b0, more_take} : 4'd0));
    wire [2:0] take_arrive = limit({1'b0, head_take} + ((beats != 2'd0) ? {1'b0, more_take} : 4'd0));
    wire [2:0] take        = arrive ? take_arrive : take_stay;
    wire       end_stay    = ({4'd0, take_stay} == row_left + 7'd1);
    wire       end_arrive  = ({4'd0, take_arrive} == row_left + 7'd1);
    wire       take_end    = arrive ? end_arrive : end_stay;

    // Issue G when the output FIFO holds room for it
    wire credit_ok = group_close || !group_reserve || (credits != 5'd0);

    assign issue         = advance && group_valid && credit_ok;
    assign issue_reserve = issue && group_reserve;
    assign issue_group   = {group_close, group_first, group_row_end, group_slot, group_mask};
    assign issue_row     = group_row;

    wire group_free = !group_valid || issue;
    wire open_group = !abort && !close_pending;
    wire formable   = open_group && (arrive || (take_stay != 3'd0));
    wire form       = group_free && formable;

    // Beats used up by the group, in both cases
    function [1:0] finished;
        input [1:0] start;
        input [2:0] count;
        input       row_end;
        reg   [3:0] used;
        begin
            used     = {2'd0, start} + {1'b0, count};
            finished = {1'b0, (used >= 4'd4) || row_end} + {1'b0, row_end && (used > 4'd4)};
        end
    endfunction

    wire [1:0] done_stay   = finished(offset, take_stay, end_stay);
    wire [1:0] done_arrive = finished(offset, take_arrive, end_arrive);
    wire [1:0] consumed    = !form ? 2'd0 : (arrive ? done_arrive : done_stay);
    wire [3:0] used        = {2'd0, offset} + {1'b0, take};

    // Apply a held configuration once G to G+3 have no pixels of the strip
    assign apply       = held && (beats == 2'd0) && !group_valid && !forming && !abort;
    assign config_beat = entry[head];

    // Next queue state, from values formed before the late selects
    wire [1:0] head_one   = wrap({1'b0, head} + 3'd1);
    wire [1:0] head_two   = wrap({1'b0, head} + 3'd2);
    wire [1:0] head_next  = (consumed == 2'd2) ? head_two :
                            (consumed == 2'd1 || apply) ? head_one : head;
    wire [1:0] beats_in   = arrive ? beats + 2'd1 : beats;
    wire [1:0] beats_next = beats_in - consumed;

    wire [3:0] pixels_arrive = pixels + {1'b0, beat_pixels};
    wire [3:0] pixels_in     = arrive ? pixels_arrive : pixels;
    wire [3:0] pixels_stay_out   = pixels - {1'b0, take_stay};
    wire [3:0] pixels_arrive_out = pixels_arrive - {1'b0, take_arrive};
    wire [3:0] pixels_out    = arrive ? pixels_arrive_out : pixels_stay_out;
    wire [3:0] pixels_next   = form ? pixels_out : pixels_in;

    always @(posedge clk) begin
        if (reset || abort) begin
            head   <= 2'd0;
            beats  <= 2'd0;
            held   <= 1'b0;
            pixels <= 4'd0;
        end else begin
            head   <= head_next;
            beats  <= beats_next;
            held   <= (held || transfer_config) && !apply;
            pixels <= pixels_next;
        end
    end

    // Track the position of the next beat to accept
    wire next_row = arrive && row_last;

    always @(posedge clk) begin
        if (reset || abort) begin
            accepting <= 1'b0;
        end else if (apply) begin
            accepting <= 1'b1;
        end else if (transfer_config || (arrive && strip_last)) begin
            accepting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset || abort || apply || next_row) begin
            accept_beat <= 5'd0;
        end else if (arrive) begin
            accept_beat <= accept_beat + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (reset || abort || apply) begin
            accept_y <= 16'd0;
        end else if (next_row) begin
            accept_y <= accept_y + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (reset || abort) begin
            accept_row <= 18'd0;
        end else if (apply) begin
            accept_row <= base_next;
        end else if (next_row) begin
            accept_row <= accept_row + 18'd1;
        end
    end

    // Track the position of the next group
    wire [6:0] form_x_stay   = form_x + {4'd0, take_stay};
    wire [6:0] form_x_arrive = form_x + {4'd0, take_arrive};

    always @(posedge clk) begin
        if (reset || abort) begin
            form_x   <= 7'd0;
            form_y   <= 16'd0;
            form_row <= 18'd0;
        end else if (apply) begin
            form_x   <= 7'd0;
            form_y   <= 16'd0;
            form_row <= base_next;
        end else if (form) begin
            if (take_end) begin
                form_x   <= 7'd0;
                form_y   <= form_y + 16'd1;
                form_row <= form_row + 18'd1;
            end else begin
                form_x <= arrive ? form_x_arrive : form_x_stay;
            end
        end
    end

    // Pixels left in the row from the next group on, less one
    wire [6:0] rest_stay   = row_left - {4'd0, take_stay};
    wire [6:0] rest_arrive = row_left - {4'd0, take_arrive};

    always @(posedge clk) begin
        if (apply) begin
            row_rest <= config_beat[6:0];
        end else if (form && take_end) begin
            row_rest <= width_m1;
        end else if (form) begin
            row_rest <= arrive ? rest_arrive : rest_stay;
        end
    end

    // Column fraction and ramp: lane values and every possible next sum
    wire [23:0] frac_now = frac_sum;
    wire [23:0] ramp_now = ramp_sum;

    reg [24*LANES-1:0] frac_lanes;
    reg [24*LANES-1:0] ramp_lanes;
    reg [95:0]         frac_next;
    reg [95:0]         ramp_next;
    integer            lane;

    always @(*) begin
        frac_next = 96'd0;
        ramp_next = 96'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            frac_next[24*lane +: 24] = frac_now + frac_multiple[24*lane +: 24];
            ramp_next[24*lane +: 24] = ramp_now + ramp_multiple[24*lane +: 24];
            if (lane == 0) begin
                frac_lanes[23:0] = frac_now;
                ramp_lanes[23:0] = ramp_now;
            end else begin
                frac_lanes[24*lane +: 24] = frac_next[24*(lane-1) +: 24];
                ramp_lanes[24*lane +: 24] = ramp_next[24*(lane-1) +: 24];
            end
        end
    end

    wire [1:0] step_stay   = take_stay[1:0] - 2'd1;
    wire [1:0] step_arrive = take_arrive[1:0] - 2'd1;

    // Restart the sums at a row end, from the beat itself when a strip is applied
    always @(posedge clk) begin
        if (apply) begin
            frac_sum <= {8'd0, config_beat[63:48]};
            ramp_sum <= {8'd0, config_beat[95:80]};
        end else if (form && take_end) begin
            frac_sum <= frac_first;
            ramp_sum <= ramp_first;
        end else if (form) begin
            frac_sum <= arrive ? frac_next[24*step_arrive +: 24] : frac_next[24*step_stay +: 24];
            ramp_sum <= arrive ? ramp_next[24*step_arrive +: 24] : ramp_next[24*step_stay +: 24];
        end
    end

    // Clamp a running sum to 0 .. 65535 and keep the top byte
    function [7:0] fraction;
        input [15:0] sum;
        begin
            if (sum[15]) begin
                fraction = 8'd0;
            end else if (sum[14:8] != 7'd0) begin
                fraction = 8'd255;
            end else begin
                fraction = sum[7:0];
            end
        end
    endfunction

    // Lane fields of the new group
    reg [64*LANES-1:0] lane_flow;
    reg [8*LANES-1:0]  lane_column;
    reg [8*LANES-1:0]  lane_frac;
    reg [8*LANES-1:0]  lane_ramp;
    reg [LANES-1:0]    lane_mask;
    reg [2:0]          position;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            position                 = lane[2:0] + {1'b0, offset};
            lane_flow[64*lane +: 64] = position[2] ? second_beat[64*position[1:0] +: 64] : head_beat[64*position[1:0] +: 64];
            lane_frac[8*lane +: 8]   = fraction(frac_lanes[24*lane + 8 +: 16]);
            lane_ramp[8*lane +: 8]   = fraction(ramp_lanes[24*lane + 8 +: 16]);
            lane_column[8*lane +: 8] = {1'b0, form_x} + {1'b0, col_offset} + lane[7:0];
            lane_mask[lane]          = (lane < take);
        end
    end

    // Load G, or an abort marker that closes the partial output beat
    always @(posedge clk) begin
        if (reset) begin
            abort_seen    <= 1'b0;
            close_pending <= 1'b0;
        end else begin
            abort_seen <= abort;
            if (abort && !abort_seen) begin
                close_pending <= 1'b1;
            end else if (group_free) begin
                close_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            group_valid <= 1'b0;
        end else if (group_free) begin
            group_valid <= formable || close_pending;
        end else if (abort && !group_close) begin
            group_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (group_free) begin
            group_mask    <= close_pending ? {LANES{1'b0}} : lane_mask;
            group_slot    <= offset;
            group_row_end <= take_end && !close_pending;
            group_first   <= row_start && (form_y == 16'd0) && !close_pending;
            group_close   <= close_pending;
            group_reserve <= (offset == 2'd0 || used > 4'd4) && !close_pending;
            group_row     <= form_row;
            group_flow    <= lane_flow;
            group_column  <= lane_column;
            group_y       <= form_y;
            group_frac    <= lane_frac;
            group_ramp    <= lane_ramp;
        end
    end

    assign oldest_row = (group_valid && group_mask != {LANES{1'b0}}) ? group_row :
                        (pixels != 4'd0) ? form_row : accept_row;

    // Last row that beats of rows y, y + 1 and y + 2 need, kept in registers
    // so that flow_tready only compares. They settle the cycle after a strip
    // is applied, and flow_tready stays low until then.
    function [17:0] last_needed;
        input [15:0] rows_ahead;
        reg   [16:0] reach;
        begin
            reach       = {1'b0, accept_y} + {1'b0, rows_ahead};
            last_needed = base + ((reach > {1'b0, height_m1}) ? {2'd0, height_m1} : {1'b0, reach});
        end
    endfunction

    reg  [17:0] need_this;
    reg  [17:0] need_one;
    reg  [17:0] need_two;
    reg         moved;
    reg         settle;

    always @(posedge clk) begin
        need_this <= last_needed(16'd16);
        need_one  <= last_needed(16'd17);
        need_two  <= last_needed(16'd18);
    end

    // The registers lag accept_y by a cycle, so shift them after a row step
    always @(posedge clk) begin
        if (reset) begin
            moved  <= 1'b0;
            settle <= 1'b0;
        end else begin
            moved  <= next_row;
            settle <= apply;
        end
    end

    wire [17:0] need_now   = moved ? need_one : need_this;
    wire [17:0] need_after = moved ? need_two : need_one;

    wire signed [17:0] left_now    = need_now - resident[17:0];
    wire signed [17:0] right_now   = need_now - resident[35:18];
    wire signed [17:0] left_after  = need_after - resident[17:0];
    wire signed [17:0] right_after = need_after - resident[35:18];

    wire rows_now   = (left_now < 0) && (right_now < 0);
    wire rows_after = (left_after < 0) && (right_after < 0);

    // Credits left at the next edge: the credit that returns then counts,
    // and one that G can take then does not. With fewer, a beat taken as an
    // output stall ends would wait behind more than 15 beats.
    wire [5:0] credit_room = {1'b0, credits} + {5'd0, credit_return};
    wire [5:0] credit_hold = {5'd0, group_valid && group_reserve};

    // Admit a beat next cycle only when the group formed then would want it
    function admit;
        input [5:0] credit_count;
        input [1:0] beats_later;
        input [3:0] pixels_later;
        input [5:0] credit_taken;
        begin
            admit = (beats_later < DEPTH) && (pixels_later < LANES) && (credit_count > {4'd0, beats_later} + 6'd1 + credit_taken);
        end
    endfunction

    wire admit_stay_hold   = admit(credit_room, beats, pixels, credit_hold);
    wire admit_stay_form   = admit(credit_room, beats - done_stay, pixels_stay_out, credit_hold);
    wire admit_arrive_hold = admit(credit_room, beats + 2'd1, pixels_arrive, credit_hold);
    wire admit_arrive_form = admit(credit_room, beats + 2'd1 - done_arrive, pixels_arrive_out, credit_hold);

    wire form_stay   = group_free && open_group && (take_stay != 3'd0);
    wire form_arrive = group_free && open_group;

    wire rows_ok    = (arrive && row_last) ? rows_after : rows_now;
    wire admit_room = arrive ? (form_arrive ? admit_arrive_form : admit_arrive_hold)
                             : (form_stay ? admit_stay_form : admit_stay_hold);
    wire admit_flow = rows_ok && admit_room;

    wire accepting_next = accepting && !(arrive && strip_last) && !transfer_config;
    wire room_next      = (beats_next < DEPTH);

    // Register flow_tready for the next cycle
    always @(posedge clk) begin
        if (reset || abort || apply || settle || held || transfer_config) begin
            ready <= 1'b0;
        end else if (accepting_next) begin
            ready <= admit_flow;
        end else begin
            ready <= room_next;
        end
    end

    // Report a beat that waits for rows, for forced writes
    always @(posedge clk) begin
        if (reset || abort) begin
            waiting <= 1'b0;
        end else begin
            waiting <= accepting && !settle && flow_tvalid && !transfer && !rows_now;
        end
    end

    always @(posedge clk) begin
        need_row <= need_now;
    end

endmodule
