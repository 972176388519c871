// Abort marker mutant check

module marker_slice #(
    parameter LANES  = 4,
    parameter MUTANT = 0
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 abort,
    input  wire [255:0]         flow_tdata,
    input  wire                 flow_tuser,
    input  wire                 flow_tvalid,
    output wire                 flow_ready,
    input  wire [6:0]           width_m1,
    input  wire [15:0]          height_m1,
    input  wire [6:0]           col_offset,
    input  wire [17:0]          base,
    input  wire [17:0]          base_next,
    input  wire [23:0]          frac_first,
    input  wire [24*LANES-1:0]  frac_multiple,
    input  wire [23:0]          ramp_first,
    input  wire [24*LANES-1:0]  ramp_multiple,
    output wire                 apply,
    output wire [255:0]         config_beat,
    input  wire [35:0]          resident,
    input  wire                 advance,
    output wire [64*LANES-1:0]  group_flow,
    output wire [8*LANES-1:0]   group_column,
    output wire [15:0]          group_y,
    output wire [8*LANES-1:0]   group_frac,
    output wire [8*LANES-1:0]   group_ramp,
    output wire                 issue,
    output wire                 issue_reserve,
    output wire [LANES+4:0]     issue_group,
    output wire [17:0]          issue_row,
    output wire [17:0]          oldest_row,
    output wire                 waiting,
    output wire [17:0]          need_row,
    output wire [LANES-1:0]     address_lanes,
    output wire                 reading,
    output wire [17:0]          reading_row,
    output wire                 forming,
    output wire                 busy,
    output wire                 late_valid,
    output wire [LANES+4:0]     late_group,
    input  wire [8*LANES-1:0]   in_y,
    input  wire [8*LANES-1:0]   in_cb,
    input  wire [8*LANES-1:0]   in_cr,
    output wire [4:0]           credits,
    output wire [63:0]          out_tdata,
    output wire                 out_tuser,
    output wire                 out_tlast,
    output wire                 out_tvalid,
    input  wire                 out_tready,
    output wire [3:0]           group_state,
    output wire [89*LANES+38:0] group_fields,
    output wire [1246:0]        ingress_state,
    output wire [9:1]           stage_valid,
    output wire [9*LANES+44:0]  stage_groups,
    output wire [71:0]          stage_rows,
    output wire [4:0]           partial_state,
    output wire [1138:0]        output_state
);

    wire credit_return;

    viu_flow_ingress #(.LANES(LANES), .MUTANT(MUTANT)) ingress (
        .clk           (clk),
        .reset         (reset),
        .abort         (abort),
        .scan_en       (1'b0),
        .flow_tdata    (flow_tdata),
        .flow_tuser    (flow_tuser),
        .flow_tvalid   (flow_tvalid),
        .ready         (flow_ready),
        .width_m1      (width_m1),
        .height_m1     (height_m1),
        .col_offset    (col_offset),
        .base          (base),
        .base_next     (base_next),
        .frac_first    (frac_first),
        .frac_multiple (frac_multiple),
        .ramp_first    (ramp_first),
        .ramp_multiple (ramp_multiple),
        .apply         (apply),
        .config_beat   (config_beat),
        .resident      (resident),
        .credits       (credits),
        .credit_return (credit_return),
        .advance       (advance),
        .forming       (forming),
        .group_flow    (group_flow),
        .group_column  (group_column),
        .group_y       (group_y),
        .group_frac    (group_frac),
        .group_ramp    (group_ramp),
        .issue         (issue),
        .issue_reserve (issue_reserve),
        .issue_group   (issue_group),
        .issue_row     (issue_row),
        .oldest_row    (oldest_row),
        .waiting       (waiting),
        .need_row      (need_row),
        .probe_group   (group_state),
        .probe_fields  (group_fields),
        .probe_state   (ingress_state)
    );

    viu_group_pipeline #(.LANES(LANES)) group_pipeline (
        .clk           (clk),
        .reset         (reset),
        .advance       (advance),
        .issue         (issue),
        .issue_group   (issue_group),
        .issue_row     (issue_row),
        .address_lanes (address_lanes),
        .reading       (reading),
        .reading_row   (reading_row),
        .forming       (forming),
        .busy          (busy),
        .out_valid     (late_valid),
        .out_group     (late_group),
        .probe_valid   (stage_valid),
        .probe_groups  (stage_groups),
        .probe_rows    (stage_rows)
    );

    viu_output #(.LANES(LANES)) output_stage (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (1'b0),
        .in_valid      (late_valid),
        .in_group      (late_group),
        .in_y          (in_y),
        .in_cb         (in_cb),
        .in_cr         (in_cr),
        .reserve       (issue_reserve),
        .credits       (credits),
        .popped        (credit_return),
        .out_tdata     (out_tdata),
        .out_tuser     (out_tuser),
        .out_tlast     (out_tlast),
        .out_tvalid    (out_tvalid),
        .out_tready    (out_tready),
        .probe_partial (partial_state),
        .probe_state   (output_state)
    );

endmodule

module abort_marker #(
    parameter LANES  = 4,
    parameter MUTANT = 1
) (
    input wire               clk,
    input wire               reset,
    input wire               abort,
    input wire               flow_tvalid,
    input wire               flow_tuser,
    input wire [2:0]         flow_width,
    input wire [1:0]         flow_height,
    input wire [7:0]         flow_pixels,
    input wire [35:0]        resident,
    input wire               advance,
    input wire               forced,
    input wire               out_tready,
    input wire [4*LANES-1:0] lane_data,
    input wire [4*LANES-1:0] lane_other
);

    // Narrow the flow beat to a strip of 1 to 8 columns and 1 to 4 rows
    // Two bits of each lane's flow stay free, in bits that no configuration
    // field of the slice reads, and the column sums stay at 0.
    reg [255:0] flow_tdata;

    always @(*) begin
        flow_tdata          = 256'd0;
        flow_tdata[2:0]     = flow_width;
        flow_tdata[17:16]   = flow_height;
        flow_tdata[42:41]   = flow_pixels[1:0];
        flow_tdata[113:112] = flow_pixels[3:2];
        flow_tdata[129:128] = flow_pixels[5:4];
        flow_tdata[193:192] = flow_pixels[7:6];
    end

    // Strip configuration, loaded from the unmutated copy's apply
    wire                original_apply, mutant_apply;
    wire [255:0]        original_config_beat, mutant_config_beat;
    wire [6:0]          width_m1;
    wire [15:0]         height_m1;
    wire [6:0]          col_offset;
    wire [17:0]         base;
    wire [17:0]         base_next;
    wire [23:0]         frac_first;
    wire [24*LANES-1:0] frac_multiple;
    wire [23:0]         ramp_first;
    wire [24*LANES-1:0] ramp_multiple;

    viu_config #(.LANES(LANES)) strip_config (
        .clk           (clk),
        .reset         (reset),
        .drop          (abort),
        .scan_en       (1'b0),
        .apply         (original_apply),
        .beat          (original_config_beat),
        .width_m1      (width_m1),
        .height_m1     (height_m1),
        .col_offset    (col_offset),
        .base          (base),
        .base_next     (base_next),
        .curve         (),
        .curve_scale   (),
        .frac_first    (frac_first),
        .frac_multiple (frac_multiple),
        .ramp_first    (ramp_first),
        .ramp_multiple (ramp_multiple)
    );

    wire                 original_flow_ready, mutant_flow_ready;
    wire [64*LANES-1:0]  original_group_flow, mutant_group_flow;
    wire [8*LANES-1:0]   original_group_column, mutant_group_column;
    wire [15:0]          original_group_y, mutant_group_y;
    wire [8*LANES-1:0]   original_group_frac, mutant_group_frac;
    wire [8*LANES-1:0]   original_group_ramp, mutant_group_ramp;
    wire                 original_issue, mutant_issue;
    wire                 original_issue_reserve, mutant_issue_reserve;
    wire [LANES+4:0]     original_issue_group, mutant_issue_group;
    wire [17:0]          original_issue_row, mutant_issue_row;
    wire [17:0]          original_oldest_row, mutant_oldest_row;
    wire                 original_waiting, mutant_waiting;
    wire [17:0]          original_need_row, mutant_need_row;
    wire [LANES-1:0]     original_address_lanes, mutant_address_lanes;
    wire                 original_reading, mutant_reading;
    wire [17:0]          original_reading_row, mutant_reading_row;
    wire                 original_forming, mutant_forming;
    wire                 original_busy, mutant_busy;
    wire                 original_late_valid, mutant_late_valid;
    wire [LANES+4:0]     original_late_group, mutant_late_group;
    wire [8*LANES-1:0]   original_y, original_cb, original_cr;
    wire [8*LANES-1:0]   mutant_y, mutant_cb, mutant_cr;
    wire [4:0]           original_credits, mutant_credits;
    wire [63:0]          original_tdata, mutant_tdata;
    wire                 original_tuser, mutant_tuser;
    wire                 original_tlast, mutant_tlast;
    wire                 original_tvalid, mutant_tvalid;
    wire [3:0]           original_group_state, mutant_group_state;
    wire [4:0]           original_partial, mutant_partial;
    wire [89*LANES+38:0] original_fields, mutant_fields;
    wire [1246:0]        original_ingress, mutant_ingress;
    wire [9:1]           original_stage_valid, mutant_stage_valid;
    wire [9*LANES+44:0]  original_stages, mutant_stages;
    wire [71:0]          original_rows, mutant_rows;
    wire [1138:0]        original_output, mutant_output;

    // Lane results: equal where the slot holds pixels, free elsewhere
    wire               original_late_pixels = original_late_valid && (original_late_group[LANES-1:0] != {LANES{1'b0}});
    wire               mutant_late_pixels   = mutant_late_valid && (mutant_late_group[LANES-1:0] != {LANES{1'b0}});
    wire [4*LANES-1:0] mutant_data          = original_late_pixels ? lane_data : lane_other;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_results
            assign original_y[8*lane +: 8]  = {6'd0, lane_data[4*lane +: 2]};
            assign original_cb[8*lane +: 8] = {7'd0, lane_data[4*lane + 2]};
            assign original_cr[8*lane +: 8] = {7'd0, lane_data[4*lane + 3]};
            assign mutant_y[8*lane +: 8]    = {6'd0, mutant_data[4*lane +: 2]};
            assign mutant_cb[8*lane +: 8]   = {7'd0, mutant_data[4*lane + 2]};
            assign mutant_cr[8*lane +: 8]   = {7'd0, mutant_data[4*lane + 3]};
        end
    endgenerate

    // Unmutated design and mutant
    marker_slice #(.LANES(LANES), .MUTANT(0)) original (
        .clk           (clk),
        .reset         (reset),
        .abort         (abort),
        .flow_tdata    (flow_tdata),
        .flow_tuser    (flow_tuser),
        .flow_tvalid   (flow_tvalid),
        .flow_ready    (original_flow_ready),
        .width_m1      (width_m1),
        .height_m1     (height_m1),
        .col_offset    (col_offset),
        .base          (base),
        .base_next     (base_next),
        .frac_first    (frac_first),
        .frac_multiple (frac_multiple),
        .ramp_first    (ramp_first),
        .ramp_multiple (ramp_multiple),
        .apply         (original_apply),
        .config_beat   (original_config_beat),
        .resident      (resident),
        .advance       (advance),
        .group_flow    (original_group_flow),
        .group_column  (original_group_column),
        .group_y       (original_group_y),
        .group_frac    (original_group_frac),
        .group_ramp    (original_group_ramp),
        .issue         (original_issue),
        .issue_reserve (original_issue_reserve),
        .issue_group   (original_issue_group),
        .issue_row     (original_issue_row),
        .oldest_row    (original_oldest_row),
        .waiting       (original_waiting),
        .need_row      (original_need_row),
        .address_lanes (original_address_lanes),
        .reading       (original_reading),
        .reading_row   (original_reading_row),
        .forming       (original_forming),
        .busy          (original_busy),
        .late_valid    (original_late_valid),
        .late_group    (original_late_group),
        .in_y          (original_y),
        .in_cb         (original_cb),
        .in_cr         (original_cr),
        .credits       (original_credits),
        .out_tdata     (original_tdata),
        .out_tuser     (original_tuser),
        .out_tlast     (original_tlast),
        .out_tvalid    (original_tvalid),
        .out_tready    (out_tready),
        .group_state   (original_group_state),
        .group_fields  (original_fields),
        .ingress_state (original_ingress),
        .stage_valid   (original_stage_valid),
        .stage_groups  (original_stages),
        .stage_rows    (original_rows),
        .partial_state (original_partial),
        .output_state  (original_output)
    );

    marker_slice #(.LANES(LANES), .MUTANT(MUTANT)) mutant (
        .clk           (clk),
        .reset         (reset),
        .abort         (abort),
        .flow_tdata    (flow_tdata),
        .flow_tuser    (flow_tuser),
        .flow_tvalid   (flow_tvalid),
        .flow_ready    (mutant_flow_ready),
        .width_m1      (width_m1),
        .height_m1     (height_m1),
        .col_offset    (col_offset),
        .base          (base),
        .base_next     (base_next),
        .frac_first    (frac_first),
        .frac_multiple (frac_multiple),
        .ramp_first    (ramp_first),
        .ramp_multiple (ramp_multiple),
        .apply         (mutant_apply),
        .config_beat   (mutant_config_beat),
        .resident      (resident),
        .advance       (advance),
        .group_flow    (mutant_group_flow),
        .group_column  (mutant_group_column),
        .group_y       (mutant_group_y),
        .group_frac    (mutant_group_frac),
        .group_ramp    (mutant_group_ramp),
        .issue         (mutant_issue),
        .issue_reserve (mutant_issue_reserve),
        .issue_group   (mutant_issue_group),
        .issue_row     (mutant_issue_row),
        .oldest_row    (mutant_oldest_row),
        .waiting       (mutant_waiting),
        .need_row      (mutant_need_row),
        .address_lanes (mutant_address_lanes),
        .reading       (mutant_reading),
        .reading_row   (mutant_reading_row),
        .forming       (mutant_forming),
        .busy          (mutant_busy),
        .late_valid    (mutant_late_valid),
        .late_group    (mutant_late_group),
        .in_y          (mutant_y),
        .in_cb         (mutant_cb),
        .in_cr         (mutant_cr),
        .credits       (mutant_credits),
        .out_tdata     (mutant_tdata),
        .out_tuser     (mutant_tuser),
        .out_tlast     (mutant_tlast),
        .out_tvalid    (mutant_tvalid),
        .out_tready    (out_tready),
        .group_state   (mutant_group_state),
        .group_fields  (mutant_fields),
        .ingress_state (mutant_ingress),
        .stage_valid   (mutant_stage_valid),
        .stage_groups  (mutant_stages),
        .stage_rows    (mutant_rows),
        .partial_state (mutant_partial),
        .output_state  (mutant_output)
    );

    // Stage A, G and the pipeline stages of both copies
    localparam GROUP = LANES + 5;

    wire             original_pending   = original_group_state[3];
    wire             original_held      = original_group_state[2];
    wire             mutant_held        = mutant_group_state[2];
    wire             original_marker    = original_group_state[2:0] == 3'b110;
    wire             mutant_open_marker = mutant_group_state[2:0] == 3'b100;
    wire             original_g_pixels  = original_group_state[2] && original_group_state[0];
    wire             mutant_g_pixels    = mutant_group_state[2] && mutant_group_state[0];
    wire [LANES-1:0] original_g_mask    = original_fields[LANES-1:0];
    wire [LANES+4:0] original_g_flags   = original_fields[LANES+4:0];
    wire [LANES+4:0] mutant_g_flags     = mutant_fields[LANES+4:0];
    wire [3:0]       original_holds;

    wire original_issue_pixels = original_issue && (original_issue_group[LANES-1:0] != {LANES{1'b0}});
    wire mutant_issue_pixels   = mutant_issue && (mutant_issue_group[LANES-1:0] != {LANES{1'b0}});

    // Start in reset
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (reset);
        end
    end

    // Hold each abort for 8 cycles at least
    // The specification holds fill_rst_n low for 10 ns, 10 clk periods, and
    // the synchronizer may lose one edge at each end of that.
    localparam ABORT_CYCLES = 8;

    reg [3:0] abort_run = 4'd0;

    always @(posedge clk) begin
        abort_run <= !abort ? 4'd0 : (abort_run == ABORT_CYCLES) ? abort_run : abort_run + 4'd1;
    end

    always @(*) begin
        if (abort_run != 4'd0 && abort_run < ABORT_CYCLES) begin
            assume (abort);
        end
    end

    // Stall stage A as the bank arbiter can
    // A stalls only while it holds a group with pixels, and a group takes at
    // most LANES read rounds. Cycles in which a forced write may block a bank
    // do not count as rounds. A forced write needs a beat that waited two
    // cycles before, through the window's need flag and the bank's own
    // register.
    reg  [2:0] stalled = 3'd0;
    reg  [1:0] waited  = 2'd0;
    wire       blocked = forced && waited[1];

    always @(posedge clk) begin
        stalled <= (advance || reset) ? 3'd0 : (blocked || stalled == 3'd7) ? stalled : stalled + 3'd1;
        waited  <= {waited[0], original_waiting && !reset && !abort};
    end

    always @(*) begin
        if (!advance) begin
            assume (original_holds[3] && (blocked || stalled < LANES - 1));
        end
    end

    // Output beats
    always @(*) begin
        if (started) begin
            beat_valid: assert (original_tvalid == mutant_tvalid);
            beat_data:  assert (!original_tvalid || original_tdata == mutant_tdata);
            beat_flags: assert (!original_tvalid || {original_tuser, original_tlast} == {mutant_tuser, mutant_tlast});
        end
    end

    // Everything the rest of the block reads from the slice, but for busy
    always @(*) begin
        if (started) begin
            flow_port:    assert (original_flow_ready == mutant_flow_ready);
            strip_apply:  assert (original_apply == mutant_apply);
            strip_beat:   assert (!original_apply || original_config_beat == mutant_config_beat);
            window_rows:  assert (original_oldest_row == mutant_oldest_row);
            window_wait:  assert (original_waiting == mutant_waiting);
            window_need:  assert (!original_waiting || original_need_row == mutant_need_row);
            credit_count: assert (original_credits == mutant_credits && original_issue_reserve == mutant_issue_reserve);
            bank_lanes:   assert (original_address_lanes == mutant_address_lanes);
            bank_rows:    assert (original_reading == mutant_reading
                                  && (!original_reading || original_reading_row == mutant_reading_row));
            bank_forming: assert (original_forming == mutant_forming);
            issued:       assert (original_issue_pixels == mutant_issue_pixels);
            issued_group: assert (!original_issue_pixels || (original_issue_group[LANES+3:0] == mutant_issue_group[LANES+3:0]
                                                             && original_issue_row == mutant_issue_row));
            issued_lanes: assert (!original_issue_pixels || (original_group_flow == mutant_group_flow
                                                             && original_group_column == mutant_group_column
                                                             && original_group_y == mutant_group_y
                                                             && original_group_frac == mutant_group_frac
                                                             && original_group_ramp == mutant_group_ramp));
            late_slot:    assert (original_late_pixels == mutant_late_pixels);
            late_fields:  assert (!original_late_pixels || original_late_group[LANES+3:0] == mutant_late_group[LANES+3:0]);
            busy_subset:  assert (!mutant_busy || original_busy);
        end
    end

    // Every group ends its output beat, so a marker finds no partial beat
    always @(*) begin
        if (started) begin
            no_partial: assert (original_partial == 5'd0 && mutant_partial == 5'd0);
        end
    end

    // Relate the copies for the induction
    // Both hold the same state but in G and the pipeline stages, where the
    // unmutated copy can hold a marker that the mutant dropped or holds with
    // its close flag cleared. That happens only in the first cycles of an
    // abort, while the abort and the stall counts bound it.
    always @(*) begin
        if (started) begin
            same_ingress:   assert (original_ingress == mutant_ingress);
            same_output:    assert (original_output == mutant_output);
            group_pixels:   assert (original_g_pixels == mutant_g_pixels);
            group_fields:   assert (!original_g_pixels || original_fields == mutant_fields);
            group_subset:   assert (!mutant_held || original_held);
            group_dropped:  assert (!original_held || mutant_held || original_marker);
            group_marker:   assert (!original_held || original_g_pixels || original_marker);
            marker_flags:   assert (!original_held || original_g_pixels || original_g_flags[LANES+4:LANES] == 5'd0);
            mutant_flags:   assert (!mutant_held || mutant_g_pixels || mutant_g_flags[LANES+4:LANES] == 5'd0);
            pixels_open:    assert (!original_g_pixels || !original_group_state[1]);
            mutant_open:    assert (!mutant_g_pixels || !mutant_group_state[1]);
            group_whole:    assert (!original_g_pixels || ((original_g_mask == {LANES{1'b1}} || original_g_flags[LANES+2])
                                                           && original_g_flags[LANES+1:LANES] == 2'd0));
            group_lanes:    assert (!original_g_pixels || (original_g_mask & (original_g_mask + 1'b1)) == {LANES{1'b0}});
            pending_abort:  assert (!original_pending || abort_run != 4'd0);
            marker_recent:  assert (!original_marker || abort_run != 4'd0 || original_holds == 4'd0);
            dropped_abort:  assert (!(original_marker && !mutant_held) || (waited == 2'd0 && abort_run != 4'd0));
            cleared_abort:  assert (!(original_marker && mutant_open_marker && abort) || waited == 2'd0);
        end
    end

    genvar stage;
    generate
        for (stage = 1; stage <= 9; stage = stage + 1) begin : stages
            wire [GROUP-1:0] original_group  = original_stages[GROUP*(stage-1) +: GROUP];
            wire [GROUP-1:0] mutant_group    = mutant_stages[GROUP*(stage-1) +: GROUP];
            wire [LANES-1:0] original_mask   = original_group[LANES-1:0];
            wire             original_valid  = original_stage_valid[stage];
            wire             mutant_valid    = mutant_stage_valid[stage];
            wire             original_pixels = original_valid && (original_mask != {LANES{1'b0}});
            wire             mutant_pixels   = mutant_valid && (mutant_group[LANES-1:0] != {LANES{1'b0}});

            if (stage <= 4) begin : early
                assign original_holds[stage-1] = original_pixels;

                always @(*) begin
                    if (started) begin
                        assert (!original_pixels || original_rows[18*(stage-1) +: 18] == mutant_rows[18*(stage-1) +: 18]);
                    end
                end
            end

            always @(*) begin
                if (started) begin
                    assert (original_pixels == mutant_pixels);
                    assert (!original_pixels || original_group[LANES+3:0] == mutant_group[LANES+3:0]);
                    assert (!mutant_valid || original_valid);
                    assert (!original_valid || original_pixels || original_group[LANES+4]);
                    assert (!original_valid || original_pixels || original_group[LANES+3:LANES+2] == 2'd0);
                    assert (!mutant_valid || mutant_pixels || mutant_group[LANES+3:LANES+2] == 2'd0);
                    assert (!original_pixels || !original_group[LANES+4]);
                    assert (!mutant_pixels || !mutant_group[LANES+4]);
                    assert (!original_pixels || ((original_mask == {LANES{1'b1}} || original_group[LANES+2])
                                                 && original_group[LANES+1:LANES] == 2'd0));
                    assert (!original_pixels || (original_mask & (original_mask + 1'b1)) == {LANES{1'b0}});
                end
            end
        end
    endgenerate

    // Reach the cases that the mutant changes
    always @(*) begin
        if (started) begin
            marker_dropped: cover (original_marker && !mutant_held);
            marker_open:    cover (mutant_issue && mutant_open_marker);
            busy_differs:   cover (!abort && original_busy && !mutant_busy);
        end
    end

endmodule
