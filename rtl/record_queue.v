// Record queue
module record_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push_a_valid,
    input  wire [57:0] push_a_data,
    input  wire        push_b_valid,
    input  wire [57:0] push_b_data,
    input  wire        rst_fifo_wr_n,
    input  wire        fifo_room,
    output wire        fifo_write,
    output wire [57:0] fifo_write_data,
    output wire        fifo_wr_in_reset,
    output reg  [1:0]  dropped_count
);

    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   count;
    wire [231:0] entry_data;

    // Synchronize the FIFO write-side reset.
    // It asserts asynchronously when rst_disp_n falls, so it passes two flops before it steers the queue.
    wire fifo_write_ready;

    sync_bit u_fifo_write_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rst_fifo_wr_n),
        .q     (fifo_write_ready)
    );

    assign fifo_wr_in_reset = ~fifo_write_ready;

    // Pop into the FIFO, or drop while the FIFO is in reset
    wire occupied = count != 3'd0;
    wire pop = occupied & (fifo_room | fifo_wr_in_reset);

    assign fifo_write = occupied & fifo_room & fifo_write_ready;
    assign fifo_write_data = entry_data[58*read_pointer +: 58];

    // Admit zone A first, then zone B
    wire [2:0] free = 3'd4 - count + {2'd0, pop};
    wire       accept_a = push_a_valid & (free != 3'd0);
    wire       accept_b = push_b_valid & (accept_a ? (free >= 3'd2) : (free != 3'd0));
    wire [1:0] slot_a = write_pointer;
    wire [1:0] slot_b = accept_a ? write_pointer + 2'd1 : write_pointer;

    // Store the entries
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : queue_entry
            wire take_a = accept_a & (slot_a == entry);
            wire take_b = accept_b & (slot_b == entry);
            wire entry_clk;
            reg  [57:0] data;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (take_a | take_b),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= take_a ? push_a_data : push_b_data;
            end

            assign entry_data[58*entry +: 58] = data;
        end
    endgenerate

    // Update pointers, count and drops
    wire [2:0] accepted = {2'd0, accept_a} + {2'd0, accept_b};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            dropped_count <= 2'd0;
        end else begin
            write_pointer <= write_pointer + accepted[1:0];
            read_pointer <= read_pointer + {1'b0, pop};
            count <= count + accepted - {2'd0, pop};
            dropped_count <= {1'b0, push_a_valid & ~accept_a} + {1'b0, push_b_valid & ~accept_b} + {1'b0, pop & fifo_wr_in_reset};
        end
    end

endmodule
