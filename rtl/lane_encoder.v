// Masked row encoder of one macro word
module lane_encoder (
    input  wire [63:0] data,
    input  wire [5:0]  low,
    input  wire [5:0]  high,
    output wire        hit,
    output wire [5:0]  first,
    output wire [5:0]  last
);

    function [2:0] lowest_of_eight;
        input [7:0] bits;
        integer k;
        begin
            lowest_of_eight = 3'd0;
            for (k = 7; k >= 0; k = k - 1)
                if (bits[k])
                    lowest_of_eight = k[2:0];
        end
    endfunction

    function [2:0] highest_of_eight;
        input [7:0] bits;
        integer k;
        begin
            highest_of_eight = 3'd0;
            for (k = 0; k <= 7; k = k + 1)
                if (bits[k])
                    highest_of_eight = k[2:0];
        end
    endfunction

    wire [63:0] masked;
    wire [7:0]  group_any;
    wire [23:0] group_lowest;
    wire [23:0] group_highest;
    wire [2:0]  first_group;
    wire [2:0]  last_group;

    // Decode the bounds by group and row within the group
    wire [7:0] group_above_low;
    wire [7:0] group_at_low;
    wire [7:0] row_from_low;
    wire [7:0] group_below_high;
    wire [7:0] group_at_high;
    wire [7:0] row_to_high;

    assign group_above_low = 8'hfe << low[5:3];
    assign group_at_low = 8'h01 << low[5:3];
    assign row_from_low = 8'hff << low[2:0];
    assign group_below_high = 8'h7f >> ~high[5:3];
    assign group_at_high = 8'h80 >> ~high[5:3];
    assign row_to_high = 8'hff >> ~high[2:0];

    // Mask and encode each group of eight rows
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_group
            assign masked[8*g+7:8*g] = data[8*g+7:8*g]
                & ({8{group_above_low[g]}} | ({8{group_at_low[g]}} & row_from_low))
                & ({8{group_below_high[g]}} | ({8{group_at_high[g]}} & row_to_high));
            assign group_any[g] = |masked[8*g+7:8*g];
            assign group_lowest[3*g+2:3*g] = lowest_of_eight(masked[8*g+7:8*g]);
            assign group_highest[3*g+2:3*g] = highest_of_eight(masked[8*g+7:8*g]);
        end
    endgenerate

    // Pick the outermost groups
    assign first_group = lowest_of_eight(group_any);
    assign last_group = highest_of_eight(group_any);

    assign hit = |group_any;
    assign first = {first_group, group_lowest[3*first_group +: 3]};
    assign last = {last_group, group_highest[3*last_group +: 3]};

endmodule
