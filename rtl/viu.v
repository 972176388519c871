// viu view interpolation unit

`include "viu_defines.vh"

module viu #(
    parameter LANES = `VIU_LANES
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         fill_clk,
    input  wire         fill_rst_n,
    input  wire [255:0] flow_tdata,
    input  wire         flow_tuser,
    input  wire         flow_tlast,
    input  wire         flow_tvalid,
    output wire         flow_tready,
    input  wire [127:0] fill_left_tdata,
    input  wire         fill_left_tuser,
    input  wire         fill_left_tlast,
    input  wire         fill_left_tvalid,
    output wire         fill_left_tready,
    input  wire [127:0] fill_right_tdata,
    input  wire         fill_right_tuser,
    input  wire         fill_right_tlast,
    input  wire         fill_right_tvalid,
    output wire         fill_right_tready,
    output wire [63:0]  out_tdata,
    output wire         out_tuser,
    output wire         out_tlast,
    output wire         out_tvalid,
    input  wire         out_tready,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Chains are stitched after placement
    assign scan_out = 16'd0;

    // Resets

    wire core_reset_n;
    wire port_reset_n;
    wire fill_reset_core_n;
    wire fill_own_reset_n;
    wire fill_core_reset_n;

    viu_reset_sync core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_n)
    );

    // Gate the core's handshake outputs from a synchronizer of their own, because
    // the core reset net is too heavily loaded for the output budget
    viu_reset_sync port_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (port_reset_n)
    );

    // The fill reset reaches the core on both edges through a plain synchronizer
    viu_sync fill_reset_crossing (
        .clk (clk),
        .in  (fill_rst_n),
        .out (fill_reset_core_n)
    );

    viu_reset_sync fill_reset_sync (
        .clk         (fill_clk),
        .reset_in_n  (fill_rst_n),
        .reset_out_n (fill_own_reset_n)
    );

    viu_reset_sync core_reset_fill_sync (
        .clk         (fill_clk),
        .reset_in_n  (rst_n),
        .reset_out_n (fill_core_reset_n)
    );

    wire reset           = !core_reset_n;
    wire abort           = !fill_reset_core_n;
    wire fifo_read_reset = reset || abort;
    wire fill_reset_n    = fill_own_reset_n && fill_core_reset_n;

    // Fill crossings

    wire [1:0]   word_valid;
    wire [255:0] word_data;
    wire [1:0]   word_user;
    wire [1:0]   word_pop;

    viu_fill_fifo left_fifo (
        .fill_clk           (fill_clk),
        .fill_reset_n       (fill_reset_n),
        .fill_reset_async_n (fill_reset_n),
        .fill_tdata         (fill_left_tdata),
        .fill_tuser         (fill_left_tuser),
        .fill_tvalid        (fill_left_tvalid),
        .fill_tready        (fill_left_tready),
        .clk                (clk),
        .reset              (fifo_read_reset),
        .scan_en            (scan_en),
        .pop                (word_pop[0]),
        .word_valid         (word_valid[0]),
        .word_data          (word_data[127:0]),
        .word_user          (word_user[0])
    );

    viu_fill_fifo right_fifo (
        .fill_clk           (fill_clk),
        .fill_reset_n       (fill_reset_n),
        .fill_reset_async_n (fill_reset_n),
        .fill_tdata         (fill_right_tdata),
        .fill_tuser         (fill_right_tuser),
        .fill_tvalid        (fill_right_tvalid),
        .fill_tready        (fill_right_tready),
        .clk                (clk),
        .reset              (fifo_read_reset),
        .scan_en            (scan_en),
        .pop                (word_pop[1]),
        .word_valid         (word_valid[1]),
        .word_data          (word_data[255:128]),
        .word_user          (word_user[1])
    );

    // Strip configuration

    wire                apply;
    wire [255:0]        config_beat;
    wire [6:0]          width_m1;
    wire [15:0]         height_m1;
    wire [6:0]          col_offset;
    wire [17:0]         base;
    wire [17:0]         base_next;
    wire [127:0]        curve;
    wire [23:0]         frac_first;
    wire [24*LANES-1:0] frac_multiple;
    wire [23:0]         ramp_first;
    wire [24*LANES-1:0] ramp_multiple;

    viu_config #(.LANES(LANES)) strip_config (
        .clk           (clk),
        .reset         (reset),
        .drop          (abort),
        .scan_en       (scan_en),
        .apply         (apply),
        .beat          (config_beat),
        .width_m1      (width_m1),
        .height_m1     (height_m1),
        .col_offset    (col_offset),
        .base          (base),
        .base_next     (base_next),
        .curve         (curve),
        .frac_first    (frac_first),
        .frac_multiple (frac_multiple),
        .ramp_first    (ramp_first),
        .ramp_multiple (ramp_multiple)
    );

    // Flow ingress and group register G

    wire                advance;
    wire                forming;
    wire [35:0]         resident;
    wire [4:0]          credits;
    wire                credit_return;
    wire [64*LANES-1:0] group_flow;
    wire [8*LANES-1:0]  group_column;
    wire [15:0]         group_y;
    wire [8*LANES-1:0]  group_frac;
    wire [8*LANES-1:0]  group_ramp;
    wire                issue;
    wire                issue_reserve;
    wire [LANES+4:0]    issue_group;
    wire [17:0]         issue_row;
    wire [17:0]         ingress_row;
    wire                waiting;
    wire [17:0]         need_row;
    wire                flow_ready;

    viu_flow_ingress #(.LANES(LANES)) ingress (
        .clk           (clk),
        .reset         (reset),
        .abort         (abort),
        .scan_en       (scan_en),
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
        .oldest_row    (ingress_row),
        .waiting       (waiting),
        .need_row      (need_row)
    );

    // The port falls with the core reset, before the next edge
    assign flow_tready = flow_ready && port_reset_n;

    // Group sideband from G+1 to T+3

    wire [LANES-1:0] address_lanes;
    wire             reading;
    wire [17:0]      reading_row;
    wire             pipeline_busy;
    wire             late_valid;
    wire [LANES+4:0] late_group;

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
        .busy          (pipeline_busy),
        .out_valid     (late_valid),
        .out_group     (late_group)
    );

    // Window control

    wire [7:0]   bank_space;
    wire [7:0]   half_written;
    wire [7:0]   bank_load;
    wire [255:0] load_data;
    wire [15:0]  load_address;
    wire [5:0]   load_row;
    wire [1:0]   load_last;
    wire [1:0]   need;
    wire [5:0]   need_low;
    wire [5:0]   need_span;

    viu_window window (
        .clk           (clk),
        .reset         (reset),
        .abort         (abort),
        .pipeline_busy (pipeline_busy),
        .oldest_row    (reading ? reading_row : ingress_row),
        .waiting       (waiting),
        .need_row      (need_row),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_user     (word_user),
        .word_pop      (word_pop),
        .bank_space    (bank_space),
        .half_written  (half_written),
        .bank_load     (bank_load),
        .load_data     (load_data),
        .load_address  (load_address),
        .load_row      (load_row),
        .load_last     (load_last),
        .resident      (resident),
        .need          (need),
        .need_low      (need_low),
        .need_span     (need_span)
    );

    // Lane address units feed the arbiter and the crossbars

    wire [7*LANES-1:0] left_cx;
    wire [7*LANES-1:0] left_cx1;
    wire [6*LANES-1:0] left_slot0;
    wire [6*LANES-1:0] left_slot1;
    wire [4*LANES-1:0] left_fx;
    wire [4*LANES-1:0] left_fy;
    wire [7*LANES-1:0] right_cx;
    wire [7*LANES-1:0] right_cx1;
    wire [6*LANES-1:0] right_slot0;
    wire [6*LANES-1:0] right_slot1;
    wire [4*LANES-1:0] right_fx;
    wire [4*LANES-1:0] right_fy;

    // Bank arbiter and tile banks

    wire [4*LANES-1:0] left_word0;
    wire [4*LANES-1:0] left_word1;
    wire [4*LANES-1:0] right_word0;
    wire [4*LANES-1:0] right_word1;

    wire [7:0]         force_write;
    wire [7:0]         bank_read;
    wire [63:0]        bank_address;
    wire [8*LANES-1:0] grant;
    wire [1023:0]      read_data;

    viu_bank_arbiter #(.LANES(LANES)) arbiter (
        .clk          (clk),
        .reset        (reset),
        .lane_valid   (address_lanes),
        .left_word0   (left_word0),
        .left_word1   (left_word1),
        .left_slot0   (left_slot0),
        .left_slot1   (left_slot1),
        .right_word0  (right_word0),
        .right_word1  (right_word1),
        .right_slot0  (right_slot0),
        .right_slot1  (right_slot1),
        .force_write  (force_write),
        .advance      (advance),
        .bank_read    (bank_read),
        .bank_address (bank_address),
        .grant        (grant)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : tile
            localparam IMAGE = bank / 4;

            viu_tile_bank tile_bank (
                .clk          (clk),
                .reset        (fifo_read_reset),
                .scan_en      (scan_en),
                .load         (bank_load[bank]),
                .load_data    (load_data[128*IMAGE +: 128]),
                .load_address (load_address[8*IMAGE +: 8]),
                .load_row     (load_row[3*IMAGE +: 3]),
                .load_last    (load_last[IMAGE]),
                .space        (bank_space[bank]),
                .need         (need[IMAGE]),
                .need_row     (need_low[3*IMAGE +: 3]),
                .need_span    (need_span[3*IMAGE +: 3]),
                .force_write  (force_write[bank]),
                .read         (bank_read[bank]),
                .read_address (bank_address[8*bank +: 8]),
                .half_written (half_written[bank]),
                .read_data    (read_data[128*bank +: 128])
            );
        end
    endgenerate

    // Lanes

    wire [8*LANES-1:0] mixed_y;
    wire [8*LANES-1:0] mixed_cb;
    wire [8*LANES-1:0] mixed_cr;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            assign left_word0[4*lane +: 4]  = left_cx[7*lane + 3 +: 4];
            assign left_word1[4*lane +: 4]  = left_cx1[7*lane + 3 +: 4];
            assign right_word0[4*lane +: 4] = right_cx[7*lane + 3 +: 4];
            assign right_word1[4*lane +: 4] = right_cx1[7*lane + 3 +: 4];

            wire [16:0] weight_left;
            wire [15:0] weight_right;
            wire [7:0]  ramp;

            viu_address address (
                .clk         (clk),
                .advance     (advance),
                .flow        (group_flow[64*lane +: 64]),
                .column      (group_column[8*lane +: 8]),
                .row         (group_y),
                .height_m1   (height_m1),
                .frac        (group_frac[8*lane +: 8]),
                .base        (base[5:0]),
                .left_cx     (left_cx[7*lane +: 7]),
                .left_cx1    (left_cx1[7*lane +: 7]),
                .left_slot0  (left_slot0[6*lane +: 6]),
                .left_slot1  (left_slot1[6*lane +: 6]),
                .left_fx     (left_fx[4*lane +: 4]),
                .left_fy     (left_fy[4*lane +: 4]),
                .right_cx    (right_cx[7*lane +: 7]),
                .right_cx1   (right_cx1[7*lane +: 7]),
                .right_slot0 (right_slot0[6*lane +: 6]),
                .right_slot1 (right_slot1[6*lane +: 6]),
                .right_fx    (right_fx[4*lane +: 4]),
                .right_fy    (right_fy[4*lane +: 4])
            );

            viu_occlusion occlusion (
                .clk          (clk),
                .advance      (advance),
                .flow         (group_flow[64*lane +: 64]),
                .curve        (curve),
                .ramp         (group_ramp[8*lane +: 8]),
                .weight_left  (weight_left),
                .weight_right (weight_right),
                .ramp_out     (ramp)
            );

            wire [31:0] left_luma;
            wire [31:0] left_cb;
            wire [31:0] left_cr;
            wire [3:0]  left_fx_t;
            wire [3:0]  left_fy_t;
            wire [31:0] right_luma;
            wire [31:0] right_cb;
            wire [31:0] right_cr;
            wire [3:0]  right_fx_t;
            wire [3:0]  right_fy_t;
            wire [7:0]  lane_grant;

            genvar source;
            for (source = 0; source < 8; source = source + 1) begin : grants
                assign lane_grant[source] = grant[LANES*source + lane];
            end

            viu_crossbar crossbar (
                .clk           (clk),
                .advance       (advance),
                .scan_en       (scan_en),
                .left_cx       (left_cx[7*lane +: 4]),
                .left_cx1      (left_cx1[7*lane +: 4]),
                .left_parity0  (left_slot0[6*lane]),
                .left_parity1  (left_slot1[6*lane]),
                .left_fx       (left_fx[4*lane +: 4]),
                .left_fy       (left_fy[4*lane +: 4]),
                .right_cx      (right_cx[7*lane +: 4]),
                .right_cx1     (right_cx1[7*lane +: 4]),
                .right_parity0 (right_slot0[6*lane]),
                .right_parity1 (right_slot1[6*lane]),
                .right_fx      (right_fx[4*lane +: 4]),
                .right_fy      (right_fy[4*lane +: 4]),
                .grant         (lane_grant),
                .read_data     (read_data),
                .left_luma     (left_luma),
                .left_cb       (left_cb),
                .left_cr       (left_cr),
                .left_fx_t     (left_fx_t),
                .left_fy_t     (left_fy_t),
                .right_luma    (right_luma),
                .right_cb      (right_cb),
                .right_cr      (right_cr),
                .right_fx_t    (right_fx_t),
                .right_fy_t    (right_fy_t)
            );

            wire [7:0] left_y_out;
            wire [7:0] left_cb_out;
            wire [7:0] left_cr_out;
            wire [7:0] right_y_out;
            wire [7:0] right_cb_out;
            wire [7:0] right_cr_out;

            viu_bilinear left_filter (
                .clk    (clk),
                .luma   (left_luma),
                .cb     (left_cb),
                .cr     (left_cr),
                .fx     (left_fx_t),
                .fy     (left_fy_t),
                .out_y  (left_y_out),
                .out_cb (left_cb_out),
                .out_cr (left_cr_out)
            );

            viu_bilinear right_filter (
                .clk    (clk),
                .luma   (right_luma),
                .cb     (right_cb),
                .cr     (right_cr),
                .fx     (right_fx_t),
                .fy     (right_fy_t),
                .out_y  (right_y_out),
                .out_cb (right_cb_out),
                .out_cr (right_cr_out)
            );

            viu_blend blend (
                .clk          (clk),
                .advance      (advance),
                .weight_left  (weight_left),
                .weight_right (weight_right),
                .ramp         (ramp),
                .left_y       (left_y_out),
                .left_cb      (left_cb_out),
                .left_cr      (left_cr_out),
                .right_y      (right_y_out),
                .right_cb     (right_cb_out),
                .right_cr     (right_cr_out),
                .out_y        (mixed_y[8*lane +: 8]),
                .out_cb       (mixed_cb[8*lane +: 8]),
                .out_cr       (mixed_cr[8*lane +: 8])
            );
        end
    endgenerate

    // Output regrouping, FIFO and port registers

    wire out_valid;

    viu_output #(.LANES(LANES)) output_stage (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .in_valid   (late_valid),
        .in_group   (late_group),
        .in_y       (mixed_y),
        .in_cb      (mixed_cb),
        .in_cr      (mixed_cr),
        .reserve    (issue_reserve),
        .credits    (credits),
        .popped     (credit_return),
        .out_tdata  (out_tdata),
        .out_tuser  (out_tuser),
        .out_tlast  (out_tlast),
        .out_tvalid (out_valid),
        .out_tready (out_tready)
    );

    assign out_tvalid = out_valid && port_reset_n;

endmodule
