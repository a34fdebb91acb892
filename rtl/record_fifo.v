// Record FIFO across clk_smp and clk_disp
module record_fifo (
    input  wire        write_clk,
    input  wire        write_rst_n,
    input  wire        write_valid,
    input  wire [57:0] write_data,
    output wire        write_room,
    input  wire        read_clk,
    input  wire        read_rst_n,
    output wire        read_valid,
    output wire [57:0] read_data,
    input  wire        read_ready,
    input  wire        scan_en
);

    reg  [8:0] write_binary;
    reg  [8:0] write_gray;
    reg        write_full;
    reg  [8:0] read_binary;
    reg  [8:0] read_gray;
    wire [8:0] read_gray_at_write;
    wire [8:0] write_gray_at_read;

    // Cross the Gray pointers through two-stage synchronizers
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : pointer_crossing
            sync_bit u_read_gray_to_write (
                .clk   (write_clk),
                .rst_n (write_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_at_write[bit_index])
            );

            sync_bit u_write_gray_to_read (
                .clk   (read_clk),
                .rst_n (read_rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_at_read[bit_index])
            );
        end
    endgenerate

    // Advance the write pointer
    wire       write_fire = write_valid & ~write_full;
    wire [8:0] write_binary_next = write_binary + 9'd1;
    wire [8:0] write_gray_next = write_binary_next ^ {1'b0, write_binary_next[8:1]};
    wire [8:0] write_gray_after = write_fire ? write_gray_next : write_gray;
    wire       write_pointer_clk;

    clock_gate u_write_pointer_clock_gate (
        .clk         (write_clk),
        .enable      (write_fire),
        .test_enable (scan_en),
        .gclk        (write_pointer_clk)
    );

    always @(posedge write_pointer_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= 9'd0;
            write_gray <= 9'd0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
        end
    end

    // Flag full when the write pointer leads by 256
    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_full <= 1'b0;
        end else begin
            write_full <= write_gray_after == {~read_gray_at_write[8:7], read_gray_at_write[6:0]};
        end
    end

    assign write_room = ~write_full;

    // Store the low and high words in two macros
    wire        read_enable;
    wire [31:0] read_low;
    wire [31:0] read_high;

    sram_2p_256x32 u_sram_low (
        .write_clk    (write_clk),
        .write_enable (write_fire),
        .write_addr   (write_binary[7:0]),
        .write_data   (write_data[31:0]),
        .read_clk     (read_clk),
        .read_enable  (read_enable),
        .read_addr    (read_binary[7:0]),
        .read_data    (read_low)
    );

    sram_2p_256x32 u_sram_high (
        .write_clk    (write_clk),
        .write_enable (write_fire),
        .write_addr   (write_binary[7:0]),
        .write_data   ({6'd0, write_data[57:32]}),
        .read_clk     (read_clk),
        .read_enable  (read_enable),
        .read_addr    (read_binary[7:0]),
        .read_data    (read_high)
    );

    // Prefetch into the output register.
    // A fetched word waits in the macro output, which holds it until the next read.
    reg        fetch_valid;
    reg        output_valid;
    reg [57:0] output_data;

    wire       fifo_empty = read_gray == write_gray_at_read;
    wire       move = fetch_valid & (~output_valid | read_ready);
    wire [8:0] read_binary_next = read_binary + 9'd1;
    wire [8:0] read_gray_next = read_binary_next ^ {1'b0, read_binary_next[8:1]};
    wire       read_pointer_clk;
    wire       output_clk;

    assign read_enable = ~fifo_empty & (~fetch_valid | move);

    clock_gate u_read_pointer_clock_gate (
        .clk         (read_clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gclk        (read_pointer_clk)
    );

    always @(posedge read_pointer_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= 9'd0;
            read_gray <= 9'd0;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
        end
    end

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            fetch_valid <= 1'b0;
            output_valid <= 1'b0;
        end else begin
            fetch_valid <= read_enable | (fetch_valid & ~move);
            output_valid <= move | (output_valid & ~read_ready);
        end
    end

    clock_gate u_output_clock_gate (
        .clk         (read_clk),
        .enable      (move),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    always @(posedge output_clk) begin
        output_data <= {read_high[25:0], read_low};
    end

    assign read_valid = output_valid;
    assign read_data = output_data;

endmodule
