// Two-entry skid buffer behind the registered dequeue ready.
module vqm_deq_skid (
    clk,
    rst_n,
    in_valid,
    in_ring,
    in_hot,
    in_entry_hot,
    out_valid,
    out_ring,
    out_hot,
    out_late,
    out_take,
    queued_hot,
    ready_next,
    ready_now,
    occupied
);

`include "vqm_config.vh"

    input  wire                       clk;
    input  wire                       rst_n;

    input  wire                       in_valid;
    input  wire [5:0]                 in_ring;
    input  wire [RINGS_PER_SLICE-1:0] in_hot;
    input  wire [RINGS_PER_SLICE-1:0] in_entry_hot;  // in_hot from a register of its own, for the entries

    output wire                       out_valid;
    output wire [5:0]                 out_ring;
    output wire [RINGS_PER_SLICE-1:0] out_hot;
    output wire                       out_late;  // held here a cycle or more
    input  wire                       out_take;
    output wire [RINGS_PER_SLICE-1:0] queued_hot;  // rings held or arriving, for the clock gates

    output wire                       ready_next;
    input  wire                       ready_now;
    output wire                       occupied;

    reg [1:0] count_q;
    reg [5:0] entry0_q;
    reg [5:0] entry1_q;
    reg [RINGS_PER_SLICE-1:0] entry0_hot_q;  // decoded ring numbers of the entries
    reg [RINGS_PER_SLICE-1:0] entry1_hot_q;

    wire direct = (count_q == 2'd0);
    wire push   = in_valid & ~(direct & out_take);
    wire pop    = out_take & ~direct;

    assign out_valid = ~direct | in_valid;
    assign out_ring  = direct ? in_ring : entry0_q;
    assign out_hot   = direct ? in_hot : entry0_hot_q;
    assign out_late  = ~direct;
    assign occupied  = ~direct;

    assign queued_hot = (in_hot & {RINGS_PER_SLICE{in_valid}}) |
                        (entry0_hot_q & {RINGS_PER_SLICE{count_q != 2'd0}}) |
                        (entry1_hot_q & {RINGS_PER_SLICE{count_q == 2'd2}});

    reg [1:0] count_n;
    always @(*) begin
        count_n = count_q;
        if (push & ~pop)
            count_n = count_q + 2'd1;
        else if (pop & ~push)
            count_n = count_q - 2'd1;
    end

    // Ready may admit one more request only if the skid buffer can still take
    // it and the request already in flight behind the registered ready.
    assign ready_next = ({1'b0, count_n} + {2'd0, ready_now}) <= 3'd1;

    always @(posedge clk) begin
        if (!rst_n)
            count_q <= 2'd0;
        else
            count_q <= count_n;
    end

    always @(posedge clk) begin
        if (pop) begin
            entry0_q     <= (count_q == 2'd2) ? entry1_q : in_ring;
            entry0_hot_q <= (count_q == 2'd2) ? entry1_hot_q : in_entry_hot;
            if (count_q == 2'd2 && push) begin
                entry1_q     <= in_ring;
                entry1_hot_q <= in_entry_hot;
            end
        end else if (push) begin
            if (count_q == 2'd0) begin
                entry0_q     <= in_ring;
                entry0_hot_q <= in_entry_hot;
            end else begin
                entry1_q     <= in_ring;
                entry1_hot_q <= in_entry_hot;
            end
        end
    end

endmodule
