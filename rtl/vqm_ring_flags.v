// Ring flags, enqueue and dequeue decisions and update strobes, from the first copy of the ring state.
module vqm_ring_flags (
    clk,
    rst_n,
    state_all,
    last_rel0_all,
    last_rel1_all,
    valid_all,
    enq_go,
    enq_hot,
    enq_store,
    enq_area,
    enq_push,
    deq_go,
    deq_hot,
    deq_locked,
    deq_exchange,
    deq_take,
    deq_req,
    deq_area,
    deq_area_all,
    slow_go,
    slow_op,
    slow_hot,
    slow_area,
    slow_select,
    enable_rd0,
    enable_rd1,
    enable_wr0,
    enable_wr1,
    enable_head,
    enq_full,
    deq_avail
);

`include "vqm_config.vh"

    input  wire                          clk;
    input  wire                          rst_n;
    input  wire [RINGS_PER_SLICE*STATE_BITS-1:0] state_all;
    input  wire [RINGS_PER_SLICE*7-1:0]  last_rel0_all;
    input  wire [RINGS_PER_SLICE*7-1:0]  last_rel1_all;
    input  wire [RINGS_PER_SLICE-1:0]    valid_all;

    input  wire                          enq_go;
    input  wire [RINGS_PER_SLICE-1:0]    enq_hot;
    output wire                          enq_store;
    output wire                          enq_area;
    output wire [3:0]                    enq_push;     // bank of a stored enqueue, one hot

    input  wire                          deq_go;
    input  wire [RINGS_PER_SLICE-1:0]    deq_hot;
    input  wire [RINGS_PER_SLICE-1:0]    deq_locked;   // rings that must not exchange areas
    output wire [RINGS_PER_SLICE-1:0]    deq_exchange; // ring whose dequeue exchanges its areas
    output wire                          deq_take;
    output wire [3:0]                    deq_req;      // bank of a dequeue with a word, one hot
    output wire                          deq_area;
    output wire [RINGS_PER_SLICE-1:0]    deq_area_all;

    input  wire                          slow_go;
    input  wire [2:0]                    slow_op;
    input  wire [RINGS_PER_SLICE-1:0]    slow_hot;
    input  wire                          slow_area;

    output wire [RINGS_PER_SLICE-1:0]    slow_select;
    output wire [RINGS_PER_SLICE-1:0]    enable_rd0;
    output wire [RINGS_PER_SLICE-1:0]    enable_rd1;
    output wire [RINGS_PER_SLICE-1:0]    enable_wr0;
    output wire [RINGS_PER_SLICE-1:0]    enable_wr1;
    output wire [RINGS_PER_SLICE-1:0]    enable_head;

    output wire [RINGS_PER_SLICE-1:0]    enq_full;
    output wire [RINGS_PER_SLICE-1:0]    deq_avail;

    localparam [2:0] OP_FILL_ACCEPT  = 3'd2;
    localparam [2:0] OP_SPILL_DONE   = 3'd3;
    localparam [2:0] OP_GEOMETRY     = 3'd5;

    wire [RINGS_PER_SLICE-1:0]   store_all;
    wire [RINGS_PER_SLICE-1:0]   enq_area_all;
    wire [RINGS_PER_SLICE*4-1:0] push_all;
    wire [RINGS_PER_SLICE-1:0]   take_all;
    wire [RINGS_PER_SLICE*4-1:0] read_all;
    wire [RINGS_PER_SLICE-1:0]   avail_all;
    wire [RINGS_PER_SLICE-1:0]   full_all;
    wire [RINGS_PER_SLICE-1:0]   enq_hit;
    wire [RINGS_PER_SLICE-1:0]   deq_hit;

    // CENTRAL DECISIONS
    // Every ring decides for itself and the decoded ring number picks one
    // result, so the strobes of a ring never wait for the central OR.
    reg [3:0] push_pick;
    reg [3:0] read_pick;

    integer k;
    always @(*) begin
        push_pick = 4'd0;
        read_pick = 4'd0;
        for (k = 0; k < RINGS_PER_SLICE; k = k + 1) begin
            push_pick = push_pick | (push_all[k*4 +: 4] & {4{enq_hot[k]}});
            read_pick = read_pick | (read_all[k*4 +: 4] & {4{deq_hot[k]}});
        end
    end

    assign enq_store = |enq_hit;
    assign enq_area  = |(enq_area_all & enq_hot);
    assign enq_push  = push_pick & {4{enq_go}};
    assign deq_take  = |deq_hit;
    assign deq_req   = read_pick;
    assign deq_area  = |(deq_area_all & deq_hot);

    // A dequeue that meets a geometry write of its ring is answered empty, as
    // if the write came first, so that no pointer takes two events in a cycle.
    wire slow_geometry = slow_go & slow_op == OP_GEOMETRY;

    // Shared-port operation, reset acting as a geometry write of every ring
    wire slow_live  = slow_go & rst_n;
    wire slow_clear = ~rst_n | (slow_go & slow_op == OP_GEOMETRY);
    wire slow_sdone = slow_live & slow_op == OP_SPILL_DONE;
    wire slow_facc  = slow_live & slow_op == OP_FILL_ACCEPT;

    // PER-RING FLAGS AND STROBES
    genvar i;
    generate
        for (i = 0; i < RINGS_PER_SLICE; i = i + 1) begin : g_ring
            wire [STATE_BITS-1:0] state = state_all[i*STATE_BITS +: STATE_BITS];
            wire [10:0] rd0   = state[10:0];
            wire [10:0] vis0  = state[21:11];
            wire [10:0] wr0   = state[32:22];
            wire [10:0] rd1   = state[43:33];
            wire [10:0] vis1  = state[54:44];
            wire [10:0] wr1   = state[65:55];
            wire        head  = state[66];
            wire [COUNT_BITS-1:0] total = state[STATE_BITS-1:STATE_BITS-COUNT_BITS];

            // Area flags
            wire same0    = wr0[9:0] == rd0[9:0];
            wire same1    = wr1[9:0] == rd1[9:0];
            wire empty0   = same0 & (wr0[10] == rd0[10]);
            wire empty1   = same1 & (wr1[10] == rd1[10]);
            wire full0    = same0 & (wr0[10] != rd0[10]);
            wire full1    = same1 & (wr1[10] != rd1[10]);
            wire visible0 = vis0 != rd0;
            wire visible1 = vis1 != rd1;
            wire segment  = |total;

            wire empty_head   = head ? empty1 : empty0;
            wire empty_tail   = head ? empty0 : empty1;
            wire full_head    = head ? full1 : full0;
            wire full_tail    = head ? full0 : full1;
            wire visible_head = head ? visible1 : visible0;
            wire visible_tail = head ? visible0 : visible1;

            // Enqueue decision
            wire to_head = ~segment & empty_tail & ~full_head;
            wire open    = ~segment & empty_tail;
            assign store_all[i]    = valid_all[i] & (to_head | ~full_tail);
            assign enq_area_all[i] = to_head ? head : ~head;

            // Bank of the word, rotated by the ring number
            wire [3:0] bank_hot0 = 4'd1 << (wr0[1:0] + i[1:0]);
            wire [3:0] bank_hot1 = 4'd1 << (wr1[1:0] + i[1:0]);
            assign push_all[i*4 +: 4] = (enq_area_all[i] ? bank_hot1 : bank_hot0) & {4{store_all[i]}};

            // Dequeue decision
            wire exchange = ~visible_head & empty_head & ~segment & visible_tail;
            assign avail_all[i]    = visible_head | exchange;
            assign take_all[i]     = visible_head | (exchange & ~deq_locked[i]);
            assign deq_area_all[i] = visible_head ? head : ~head;

            // Bank of the dequeued word, decided beside the take so that the
            // central pick is the last step before the request register
            wire [3:0] read_hot0 = 4'd1 << (rd0[1:0] + i[1:0]);
            wire [3:0] read_hot1 = 4'd1 << (rd1[1:0] + i[1:0]);
            wire       read_word = take_all[i] & ~(slow_geometry & slow_hot[i]);
            assign read_all[i*4 +: 4] = (deq_area_all[i] ? read_hot1 : read_hot0) & {4{read_word}};

            // Tail free space of 4 words or less, with or without a lap between the pointers
            wire [10:0] rd_tail  = head ? rd0 : rd1;
            wire [10:0] wr_tail  = head ? wr0 : wr1;
            wire [6:0]  rel_tail = head ? last_rel0_all[i*7 +: 7] : last_rel1_all[i*7 +: 7];
            wire [9:0]  held     = wr_tail[9:0] - rd_tail[9:0];
            wire near_same = (held[9:3] == rel_tail) & held[2];
            wire near_lap  = (held == 10'd0) | (&held[9:2]);
            wire near      = (wr_tail[10] == rd_tail[10]) ? near_same : near_lap;
            assign full_all[i] = ~valid_all[i] | (~open & near);

            // Update strobes
            assign enq_hit[i] = enq_go & enq_hot[i] & store_all[i];
            assign deq_hit[i] = deq_go & deq_hot[i] & take_all[i] & ~(slow_geometry & slow_hot[i]);
            assign deq_exchange[i] = deq_hit[i] & ~visible_head;
            wire slow_hit = (slow_go & slow_hot[i]) | ~rst_n;

            assign slow_select[i] = slow_hit;
            assign enable_rd0[i]  = (deq_hit[i] & ~deq_area_all[i]) | (slow_hit & (slow_clear | (slow_sdone & ~slow_area)));
            assign enable_rd1[i]  = (deq_hit[i] & deq_area_all[i]) | (slow_hit & (slow_clear | (slow_sdone & slow_area)));
            assign enable_wr0[i]  = (enq_hit[i] & ~enq_area_all[i]) | (slow_hit & (slow_clear | (slow_facc & ~head)));
            assign enable_wr1[i]  = (enq_hit[i] & enq_area_all[i]) | (slow_hit & (slow_clear | (slow_facc & head)));
            assign enable_head[i] = deq_hit[i] | (slow_hit & slow_clear);
        end
    endgenerate

    // OUTPUT FLAGS
    // Held as complements, which leaves no inverter behind the kit's
    // inverted-output flop.
    reg [RINGS_PER_SLICE-1:0] enq_full_n;
    reg [RINGS_PER_SLICE-1:0] deq_avail_n;

    always @(posedge clk) begin
        enq_full_n  <= ~(full_all | {RINGS_PER_SLICE{~rst_n}});
        deq_avail_n <= ~(avail_all & valid_all & {RINGS_PER_SLICE{rst_n}});
    end

    assign enq_full  = ~enq_full_n;
    assign deq_avail = ~deq_avail_n;

endmodule
