// Blend quotient mutant check

module blend_quotient (
    input wire        clk,
    input wire        reset,
    input wire        advance,
    input wire        issue,
    input wire [7:0]  issue_group,
    input wire [17:0] issue_row,
    input wire [16:0] weight_left,
    input wire [15:0] weight_right,
    input wire [7:0]  ramp,
    input wire [47:0] samples
);

    wire [2:0]  address_lanes;
    wire        reading;
    wire [17:0] reading_row;
    wire        forming;
    wire        busy;
    wire        out_valid;
    wire [7:0]  out_group;
    wire [5:9]  late_valid;

    viu_group_pipeline #(.LANES(3)) pipeline (
        .clk              (clk),
        .reset            (reset),
        .advance          (advance),
        .issue            (issue),
        .issue_group      (issue_group),
        .issue_row        (issue_row),
        .address_lanes    (address_lanes),
        .reading          (reading),
        .reading_row      (reading_row),
        .forming          (forming),
        .busy             (busy),
        .out_valid        (out_valid),
        .out_group        (out_group),
        .probe_late_valid (late_valid)
    );

    wire [7:0] out_y, out_cb, out_cr, mutant_y, mutant_cb, mutant_cr;
    wire [5:0] quotient_r, mutant_quotient_r;
    wire [7:0] quotient_t, mutant_quotient_t;
    wire [9:0] quotient_t1, mutant_quotient_t1;
    wire [8:0] share, mutant_share;

    viu_blend blend (
        .clk                (clk),
        .advance            (advance),
        .weight_left        (weight_left),
        .weight_right       (weight_right),
        .ramp               (ramp),
        .left_y             (samples[7:0]),
        .left_cb            (samples[15:8]),
        .left_cr            (samples[23:16]),
        .right_y            (samples[31:24]),
        .right_cb           (samples[39:32]),
        .right_cr           (samples[47:40]),
        .out_y              (out_y),
        .out_cb             (out_cb),
        .out_cr             (out_cr),
        .probe_quotient_r   (quotient_r),
        .probe_quotient_t   (quotient_t),
        .probe_quotient_t1  (quotient_t1),
        .probe_share        (share),
        .mutant_quotient_r  (mutant_quotient_r),
        .mutant_quotient_t  (mutant_quotient_t),
        .mutant_quotient_t1 (mutant_quotient_t1),
        .mutant_share       (mutant_share),
        .mutant_y           (mutant_y),
        .mutant_cb          (mutant_cb),
        .mutant_cr          (mutant_cr)
    );

    // Start in reset, with both quotient chains powered up alike
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (reset);
            assume (quotient_r == mutant_quotient_r && quotient_t == mutant_quotient_t);
            assume (quotient_t1 == mutant_quotient_t1 && share == mutant_share);
            assume ({out_y, out_cb, out_cr} == {mutant_y, mutant_cb, mutant_cr});
        end
    end

    // Compare every stage that holds a valid group
    always @(*) begin
        if (started) begin
            assert (!late_valid[5] || quotient_r == mutant_quotient_r);
            assert (!late_valid[6] || quotient_t == mutant_quotient_t);
            assert (!late_valid[7] || quotient_t1 == mutant_quotient_t1);
            assert (!late_valid[8] || share == mutant_share);
        end
    end

endmodule
