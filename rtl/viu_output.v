// viu output regrouping and FIFO

module viu_output #(
    parameter LANES = 3
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               in_valid,
    input  wire [LANES+4:0]   in_group,
    input  wire [8*LANES-1:0] in_y,
    input  wire [8*LANES-1:0] in_cb,
    input  wire [8*LANES-1:0] in_cr,
    input  wire               reserve,
    output reg  [4:0]         credits,
    output reg                popped,
    output reg  [63:0]        out_tdata,
    output reg                out_tuser,
    output reg                out_tlast,
    output reg                out_tvalid,
    input  wire               out_tready
);

    localparam DEPTH = 16;

    // Unpack the group
    wire [LANES-1:0] mask    = in_group[LANES-1:0];
    wire [1:0]       slot    = in_group[LANES+1:LANES];
    wire             row_end = in_group[LANES+2];
    wire             first   = in_group[LANES+3];
    wire             close   = in_group[LANES+4];

    // Partial beat
    reg [63:0] partial;
    reg [3:0]  partial_mask;
    reg        partial_user;

    // Place each lane's pixel at its position in this beat or the next
    reg [127:0] placed;
    reg [7:0]   placed_mask;
    integer     lane;
    integer     position;

    // Every index is a loop constant, because synthesis front ends were
    // seen to drop writes through an index computed inside the block.
    always @(*) begin
        placed      = 128'd0;
        placed_mask = 8'd0;
        for (position = 0; position < 8; position = position + 1) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (mask[lane] && (lane + {30'd0, slot} == position)) begin
                    placed_mask[position]        = 1'b1;
                    placed[16*position +: 8]     = in_y[8*lane +: 8];
                    placed[16*position + 8 +: 8] = (position % 2 == 1) ? in_cr[8*lane +: 8] : in_cb[8*lane +: 8];
                end
            end
        end
    end

    // Close this beat at slot 3, at a row end, or on an abort marker
    wire spill = (placed_mask[7:4] != 4'd0);

    wire       finish_first  = in_valid && (placed_mask[3] || (row_end && !spill) || (close && partial_mask != 4'd0));
    wire       finish_second = in_valid && row_end && spill;
    wire [3:0] current_mask  = partial_mask | placed_mask[3:0];

    reg [63:0] current;
    integer    pixel;

    always @(*) begin
        for (pixel = 0; pixel < 4; pixel = pixel + 1) begin
            current[16*pixel +: 16] = partial_mask[pixel] ? partial[16*pixel +: 16] : placed[16*pixel +: 16];
        end
    end

    wire [65:0] first_beat  = {partial_user || first, (row_end && !spill) || close, current};
    wire [65:0] second_beat = {1'b0, 1'b1, placed[127:64]};

    always @(posedge clk) begin
        if (reset) begin
            partial_mask <= 4'd0;
            partial_user <= 1'b0;
        end else if (in_valid) begin
            if (finish_second) begin
                partial_mask <= 4'd0;
                partial_user <= 1'b0;
            end else if (finish_first) begin
                partial_mask <= placed_mask[7:4];
                partial_user <= 1'b0;
            end else begin
                partial_mask <= current_mask;
                partial_user <= partial_user || first;
            end
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            partial <= finish_first ? placed[127:64] : current;
        end
    end

    // FIFO pointers
    reg  [4:0] write_pointer;
    reg  [4:0] read_pointer;
    wire [3:0] second_pointer = write_pointer[3:0] + {3'd0, finish_first};
    wire [4:0] read_after     = read_pointer + 5'd1;
    wire       empty          = (write_pointer == read_pointer);

    // out_tready arrives late, so it only selects among values formed early
    wire load = !out_tvalid || out_tready;
    wire read = load && !empty;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
        end else begin
            write_pointer <= write_pointer + {4'd0, finish_first} + {4'd0, finish_second};
            read_pointer  <= read ? read_after : read_pointer;
        end
    end

    // FIFO entries, each behind its own clock gate
    wire [65:0] entry [0:DEPTH-1];

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : slot_entry
            localparam [3:0] SLOT = index;

            wire take_first  = finish_first && (write_pointer[3:0] == SLOT);
            wire take_second = finish_second && (second_pointer == SLOT);
            wire entry_clk;

            viu_clock_gate gate (
                .clk       (clk),
                .enable    (take_first || take_second),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            reg [65:0] word;

            always @(posedge entry_clk) begin
                word <= take_first ? first_beat : second_beat;
            end

            assign entry[index] = word;
        end
    endgenerate

    // Output registers
    wire [65:0] head = entry[read_pointer[3:0]];

    always @(posedge clk) begin
        if (reset) begin
            out_tvalid <= 1'b0;
            out_tuser  <= 1'b0;
            out_tlast  <= 1'b0;
        end else if (load) begin
            out_tvalid <= !empty;
            out_tuser  <= !empty && head[65];
            out_tlast  <= !empty && head[64];
        end
    end

    // Gate the data register's clock, because out_tready leaves too little
    // time to reach 64 load enables
    wire data_clk;

    viu_clock_gate data_gate (
        .clk       (clk),
        .enable    (read),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        out_tdata <= head[63:0];
    end

    // Return a credit the cycle after the FIFO read
    wire [4:0] credits_back = credits + {4'd0, popped};
    wire [4:0] credits_used = credits_back - 5'd1;

    always @(posedge clk) begin
        if (reset) begin
            popped  <= 1'b0;
            credits <= DEPTH[4:0];
        end else begin
            popped  <= read;
            credits <= reserve ? credits_used : credits_back;
        end
    end

endmodule
