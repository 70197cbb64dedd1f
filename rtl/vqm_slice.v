// Queue slice: ring state, enqueue and dequeue pipelines, banks and spill/fill sequencers.
module vqm_slice (
    core_clk,
    core_rst_n,
    scan_en,
    scan_in,
    scan_out,
    enq_valid,
    enq_ready,
    enq_ring,
    enq_data,
    enq_full,
    deq_valid,
    deq_ready,
    deq_ring,
    deq_rsp_valid,
    deq_rsp_empty,
    deq_rsp_ring,
    deq_rsp_data,
    deq_avail,
    spill_wanted,
    fill_wanted,
    spill_req_valid,
    spill_req_ring,
    spill_ack_valid,
    spill_ack_ok,
    spill_word_valid,
    spill_word_index,
    spill_word_data,
    fill_req_valid,
    fill_req_ring,
    fill_ack_valid,
    fill_ack_ok,
    fill_word_valid,
    fill_word_ring,
    fill_word_index,
    fill_word_data,
    fill_ready,
    cfg_req_valid,
    cfg_req_write,
    cfg_req_ring,
    cfg_req_reg,
    cfg_req_wdata,
    cfg_rsp_valid,
    cfg_rsp_error,
    cfg_rsp_rdata,
    alarm_pointer,
    alarm_overflow
);

`include "vqm_config.vh"

    input  wire                        core_clk;
    input  wire                        core_rst_n;
    input  wire                        scan_en;
    input  wire [3:0]                  scan_in;
    output wire [3:0]                  scan_out;

    input  wire                        enq_valid;
    output reg                         enq_ready;
    input  wire [5:0]                  enq_ring;
    input  wire [63:0]                 enq_data;
    output wire [RINGS_PER_SLICE-1:0]  enq_full;

    input  wire                        deq_valid;
    output reg                         deq_ready;
    input  wire [5:0]                  deq_ring;
    output wire                        deq_rsp_valid;
    output wire                        deq_rsp_empty;
    output wire [5:0]                  deq_rsp_ring;
    output wire [63:0]                 deq_rsp_data;
    output wire [RINGS_PER_SLICE-1:0]  deq_avail;

    output wire [RINGS_PER_SLICE-1:0]  spill_wanted;
    output wire [RINGS_PER_SLICE-1:0]  fill_wanted;
    input  wire                        spill_req_valid;
    input  wire [5:0]                  spill_req_ring;
    output wire                        spill_ack_valid;
    output wire                        spill_ack_ok;
    output wire                        spill_word_valid;
    output wire [2:0]                  spill_word_index;
    output wire [63:0]                 spill_word_data;
    input  wire                        fill_req_valid;
    input  wire [5:0]                  fill_req_ring;
    output wire                        fill_ack_valid;
    output wire                        fill_ack_ok;
    input  wire                        fill_word_valid;
    input  wire [5:0]                  fill_word_ring;
    input  wire [2:0]                  fill_word_index;
    input  wire [63:0]                 fill_word_data;
    output wire                        fill_ready;

    input  wire                        cfg_req_valid;
    input  wire                        cfg_req_write;
    input  wire [5:0]                  cfg_req_ring;
    input  wire [2:0]                  cfg_req_reg;
    input  wire [18:0]                 cfg_req_wdata;
    output wire                        cfg_rsp_valid;
    output wire                        cfg_rsp_error;
    output wire [17:0]                 cfg_rsp_rdata;

    output wire                        alarm_pointer;
    output reg                         alarm_overflow;

    localparam integer GROUPS = RINGS_PER_SLICE / 8;

    // Chains are stitched by the flow
    assign scan_out = 4'd0;

    // The pin's reset reaches the readies one cycle ahead of the logic behind
    // them, so that no transfer is taken at the edge that clears that logic.
    reg rst_n;
    always @(posedge core_clk)
        rst_n <= core_rst_n;

    // The ring state is cleared through its write buses, so its reset is
    // registered once more to keep the reset's fanout off those buses.
    reg state_rst_n;
    always @(posedge core_clk)
        state_rst_n <= rst_n;
    wire slice_clk;
    wire [GROUPS-1:0] group_clk;

    // INPUT REGISTERS (free clock)
    reg        enq_valid_q;
    reg        enq_open_q;
    reg [5:0]  enq_ring_q;
    reg [63:0] enq_data_q;
    reg        deq_valid_q;
    reg        deq_open_q;
    reg [5:0]  deq_ring_q;
    reg        spill_req_q;
    reg [5:0]  spill_ring_q;
    reg        fill_req_q;
    reg [5:0]  fill_ring_q;
    reg        fill_word_q;
    reg [5:0]  fill_word_ring_q;
    reg [2:0]  fill_word_index_q;
    reg [63:0] fill_word_data_q;
    reg        cfg_req_q;
    reg        cfg_write_q;
    reg [5:0]  cfg_ring_q;
    reg [2:0]  cfg_reg_q;
    reg [18:0] cfg_wdata_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            enq_valid_q <= 1'b0;
            enq_open_q  <= 1'b0;
            deq_valid_q <= 1'b0;
            deq_open_q  <= 1'b0;
            spill_req_q <= 1'b0;
            fill_req_q  <= 1'b0;
            fill_word_q <= 1'b0;
            cfg_req_q   <= 1'b0;
        end else begin
            enq_valid_q <= enq_valid;
            enq_open_q  <= enq_ready;
            deq_valid_q <= deq_valid;
            deq_open_q  <= deq_ready;
            spill_req_q <= spill_req_valid;
            fill_req_q  <= fill_req_valid;
            fill_word_q <= fill_word_valid;
            cfg_req_q   <= cfg_req_valid;
        end
    end

    always @(posedge core_clk) begin
        enq_ring_q        <= enq_ring;
        enq_data_q        <= enq_data;
        deq_ring_q        <= deq_ring;
        spill_ring_q      <= spill_req_ring;
        fill_ring_q       <= fill_req_ring;
        fill_word_ring_q  <= fill_word_ring;
        fill_word_index_q <= fill_word_index;
        fill_word_data_q  <= fill_word_data;
        cfg_write_q       <= cfg_req_write;
        cfg_ring_q        <= cfg_req_ring;
        cfg_reg_q         <= cfg_req_reg;
        cfg_wdata_q       <= cfg_req_wdata;
    end

    // Ring numbers decoded at the pins, one hot for the ring-state ports.
    // Each copy of the ring state reads its pointers through its own decoded
    // enqueue ring. The copies differ in polarity and qualification only, so
    // that synthesis keeps them apart and each can be placed at its loads.
    reg [RINGS_PER_SLICE-1:0] enq_hot_q;
    reg [RINGS_PER_SLICE-1:0] enq_hot_a_n;
    reg [RINGS_PER_SLICE-1:0] enq_hot_b;
    reg [RINGS_PER_SLICE-1:0] deq_hot_q;
    reg [RINGS_PER_SLICE-1:0] deq_hot_entry_n;
    reg [RINGS_PER_SLICE-1:0] enq_pin_hot;  // transfers at the pins, decoded
    reg [RINGS_PER_SLICE-1:0] deq_pin_hot;

    integer h;
    always @(*) begin
        for (h = 0; h < RINGS_PER_SLICE; h = h + 1) begin
            enq_pin_hot[h] = enq_valid & enq_ready & enq_ring == h[5:0];
            deq_pin_hot[h] = deq_valid & deq_ready & deq_ring == h[5:0];
        end
    end

    // The skid buffer's entries, on the gated clock, need hold delay from
    // the decoded dequeue ring. They take a copy of their own, inverted so that
    // synthesis keeps it apart, to keep that delay off the direct path into
    // the ring state.
    always @(posedge core_clk) begin
        for (h = 0; h < RINGS_PER_SLICE; h = h + 1) begin
            enq_hot_q[h]   <= enq_ring == h[5:0];
            enq_hot_a_n[h] <= enq_ring != h[5:0];
            deq_hot_q[h]   <= deq_ring == h[5:0];
            deq_hot_entry_n[h] <= deq_ring != h[5:0];
        end
        enq_hot_b <= enq_pin_hot;
    end

    wire enq_xfer = enq_valid_q & enq_open_q;
    wire deq_xfer = deq_valid_q & deq_open_q;

    // CONFIGURATION
    wire [RINGS_PER_SLICE*45-1:0] raw_all;
    wire [RINGS_PER_SLICE*7-1:0]  last_rel0_all;
    wire [RINGS_PER_SLICE*7-1:0]  last_rel1_all;
    wire [RINGS_PER_SLICE-1:0]    valid_all;
    wire        config_write;
    wire [44:0] config_raw;
    wire [35:0] config_derived;
    wire [5:0]  write_ring;
    wire [27:0] enq_bounds;
    wire [27:0] deq_bounds;
    wire [27:0] vis_bounds;
    wire [27:0] slow_bounds;

    wire        skid_valid;
    wire [5:0]  skid_ring;
    wire        skid_late;
    wire [RINGS_PER_SLICE-1:0] skid_hot;
    wire [RINGS_PER_SLICE-1:0] vis_hot;
    wire [RINGS_PER_SLICE-1:0] write_hot;
    wire        vis_valid;
    wire        vis_area;

    vqm_ring_config u_config (
        .clk            (slice_clk),
        .rst_n          (state_rst_n),
        .write          (config_write),
        .write_hot      (write_hot),
        .write_raw      (config_raw),
        .write_derived  (config_derived),
        .raw_all        (raw_all),
        .last_rel0_all  (last_rel0_all),
        .last_rel1_all  (last_rel1_all),
        .valid_all      (valid_all),
        .enq_hot        (enq_hot_q),
        .enq_bounds     (enq_bounds),
        .deq_hot        (skid_hot),
        .deq_bounds     (deq_bounds),
        .vis_hot        (vis_hot),
        .vis_bounds     (vis_bounds)
    );

    // RING STATE, TWO COPIES
    wire        enq_in_range = enq_ring_q < RINGS_PER_SLICE;
    wire        enq_go       = enq_xfer & enq_in_range;
    wire        enq_store;
    wire        enq_area;
    wire [15:0] enq_rows;
    wire [3:0]  enq_push;

    wire        lookup_fire;
    wire        deq_in_range = skid_ring < RINGS_PER_SLICE;
    wire        deq_take;
    wire [3:0]  deq_req;
    wire        deq_area;
    wire [10:0] deq_ptr;
    wire [RINGS_PER_SLICE-1:0] deq_area_all;
    wire [RINGS_PER_SLICE-1:0] spill_lock_hot;
    wire [RINGS_PER_SLICE-1:0] deq_exchange;

    wire        write_go;
    wire [2:0]  write_op;
    wire        write_area;
    wire [10:0] write_value;
    wire [1:0]  write_target;
    wire [6:0]  write_start0;
    wire [6:0]  write_start1;

    wire [RINGS_PER_SLICE-1:0] slow_select;
    wire [RINGS_PER_SLICE-1:0] enable_rd0;
    wire [RINGS_PER_SLICE-1:0] enable_rd1;
    wire [RINGS_PER_SLICE-1:0] enable_wr0;
    wire [RINGS_PER_SLICE-1:0] enable_wr1;
    wire [RINGS_PER_SLICE-1:0] enable_head;
    wire [5*RINGS_PER_SLICE+6:0] gate_events;

    wire [RINGS_PER_SLICE*STATE_BITS-1:0] state_a;
    wire [RINGS_PER_SLICE*STATE_BITS-1:0] state_b;
    wire [15:0] enq_rows_b_unused;
    wire [10:0] deq_ptr_b_unused;

    vqm_ring_flags u_flags (
        .clk             (slice_clk),
        .rst_n           (state_rst_n),
        .state_all       (state_a),
        .last_rel0_all   (last_rel0_all),
        .last_rel1_all   (last_rel1_all),
        .valid_all       (valid_all),
        .enq_go          (enq_go),
        .enq_hot         (enq_hot_q),
        .enq_store       (enq_store),
        .enq_area        (enq_area),
        .enq_push        (enq_push),
        .deq_go          (lookup_fire),  // no hot bit for a ring out of range
        .deq_hot         (skid_hot),
        .deq_locked      (spill_lock_hot),
        .deq_exchange    (deq_exchange),
        .deq_take        (deq_take),
        .deq_req         (deq_req),
        .deq_area        (deq_area),
        .deq_area_all    (deq_area_all),
        .slow_go         (write_go),
        .slow_op         (write_op),
        .slow_hot        (write_hot),
        .slow_area       (write_area),
        .slow_select     (slow_select),
        .enable_rd0      (enable_rd0),
        .enable_rd1      (enable_rd1),
        .enable_wr0      (enable_wr0),
        .enable_wr1      (enable_wr1),
        .enable_head     (enable_head),
        .enq_full        (enq_full),
        .deq_avail       (deq_avail)
    );

    vqm_ring_state #(
        .INJECT (0)
    ) u_state_a (
        .clk         (core_clk),
        .group_clk   (group_clk),
        .rst_n       (state_rst_n),
        .slow_select (slow_select),
        .enable_rd0  (enable_rd0),
        .enable_rd1  (enable_rd1),
        .enable_wr0  (enable_wr0),
        .enable_wr1  (enable_wr1),
        .enable_head (enable_head),
        .next_events (gate_events),
        .enq_hot     (~enq_hot_a_n),
        .enq_bounds  (enq_bounds),
        .enq_rows    (enq_rows),
        .deq_hot     (skid_hot),
        .deq_area    (deq_area),
        .deq_area_all (deq_area_all),
        .deq_bounds  (deq_bounds),
        .deq_ptr     (deq_ptr),
        .vis_hot     (vis_hot),
        .vis_area    (vis_area),
        .vis_bounds  (vis_bounds),
        .slow_go     (write_go),
        .slow_op     (write_op),
        .slow_hot    (write_hot),
        .slow_area   (write_area),
        .slow_value  (write_value),
        .slow_target (write_target),
        .slow_start0 (write_start0),
        .slow_start1 (write_start1),
        .slow_bounds (slow_bounds),
        .state_all   (state_a)
    );

    vqm_ring_state #(
        .INJECT (1)
    ) u_state_b (
        .clk         (core_clk),
        .group_clk   (group_clk),
        .rst_n       (state_rst_n),
        .slow_select (slow_select),
        .enable_rd0  (enable_rd0),
        .enable_rd1  (enable_rd1),
        .enable_wr0  (enable_wr0),
        .enable_wr1  (enable_wr1),
        .enable_head (enable_head),
        .next_events (gate_events),
        .enq_hot     (enq_hot_b),
        .enq_bounds  (enq_bounds),
        .enq_rows    (enq_rows_b_unused),
        .deq_hot     (skid_hot),
        .deq_area    (deq_area),
        .deq_area_all (deq_area_all),
        .deq_bounds  (deq_bounds),
        .deq_ptr     (deq_ptr_b_unused),
        .vis_hot     (vis_hot),
        .vis_area    (vis_area),
        .vis_bounds  (vis_bounds),
        .slow_go     (write_go),
        .slow_op     (write_op),
        .slow_hot    (write_hot),
        .slow_area   (write_area),
        .slow_value  (write_value),
        .slow_target (write_target),
        .slow_start0 (write_start0),
        .slow_start1 (write_start1),
        .slow_bounds (slow_bounds),
        .state_all   (state_b)
    );

    vqm_ring_compare u_compare (
        .clk     (slice_clk),
        .rst_n   (rst_n),
        .state_a (state_a),
        .state_b (state_b),
        .alarm   (alarm_pointer)
    );

    // ENQUEUE WRITE AND VISIBILITY
    wire enq_drop = enq_xfer & ~enq_store;

    // The store decision is far from the banks, so the push, row and data
    // are registered once more before the write buffers. The rows of both
    // areas are registered and the area picks one behind the register,
    // which keeps the late area decision off the row path.
    reg [3:0]  push_q;
    reg [7:0]  push_row0_q;
    reg [7:0]  push_row1_q;
    reg        push_area_q;
    reg [63:0] push_data_q;

    always @(posedge slice_clk) begin
        if (!rst_n)
            push_q <= 4'd0;
        else
            push_q <= enq_push;
    end

    always @(posedge slice_clk) begin
        if (enq_go) begin
            push_row0_q <= enq_rows[7:0];
            push_row1_q <= enq_rows[15:8];
            push_area_q <= enq_area;
            push_data_q <= enq_data_q;
        end
    end

    wire [7:0] push_row = push_area_q ? push_row1_q : push_row0_q;

    wire       vis_next_valid;
    wire [5:0] vis_next_ring;
    wire       vis_next_area;
    wire [5:0] decide_ring;
    wire       delay_match;
    wire       delay_busy;
    reg [RINGS_PER_SLICE-1:0] vis_next_hot;
    reg [RINGS_PER_SLICE-1:0] vis_hot_q;

    // Decoded ring of the delay line output, one stage ahead
    always @(*) begin
        for (h = 0; h < RINGS_PER_SLICE; h = h + 1)
            vis_next_hot[h] = vis_next_ring == h[5:0];
    end

    always @(posedge slice_clk)
        vis_hot_q <= vis_next_hot;

    assign vis_hot = vis_hot_q;

    vqm_vis_delay u_vis_delay (
        .clk         (slice_clk),
        .rst_n       (rst_n),
        .in_valid    (enq_store),
        .in_ring     (enq_ring_q),
        .in_area     (enq_area),
        .out_valid   (vis_valid),
        .out_ring    (),
        .out_area    (vis_area),
        .next_valid  (vis_next_valid),
        .next_ring   (vis_next_ring),
        .next_area   (vis_next_area),
        .query_ring  (decide_ring),
        .query_match (delay_match),
        .occupied    (delay_busy)
    );

    // DEQUEUE PIPELINE
    wire deq_ready_next;
    wire skid_busy;
    wire [RINGS_PER_SLICE-1:0] skid_queued_hot;
    wire deq_pipe_busy;
    wire [3:0]   deq_bank_req;
    wire [7:0]   deq_bank_row;
    wire         deq_bank_late;
    wire [3:0]   deq_next_bank;
    wire [7:0]   deq_next_row;
    wire [3:0]   deq_grant;
    wire [3:0]   deq_next_grant;
    wire [255:0] bank_rdata;

    vqm_deq_skid u_deq_skid (
        .clk        (slice_clk),
        .rst_n      (rst_n),
        .in_valid   (deq_xfer),
        .in_ring    (deq_ring_q),
        .in_hot     (deq_hot_q),
        .in_entry_hot (~deq_hot_entry_n),
        .out_valid  (skid_valid),
        .out_ring   (skid_ring),
        .out_hot    (skid_hot),
        .out_late   (skid_late),
        .out_take   (lookup_fire),
        .queued_hot (skid_queued_hot),
        .ready_next (deq_ready_next),
        .ready_now  (deq_ready),
        .occupied   (skid_busy)
    );

    vqm_deq_pipe u_deq_pipe (
        .clk          (slice_clk),
        .rst_n        (rst_n),
        .lookup_valid (skid_valid),
        .lookup_ring  (skid_ring),
        .lookup_late  (skid_late),
        .lookup_take  (deq_take),
        .lookup_req   (deq_req),
        .lookup_ptr   (deq_ptr),
        .lookup_fire  (lookup_fire),
        .bank_req     (deq_bank_req),
        .bank_row     (deq_bank_row),
        .bank_late    (deq_bank_late),
        .next_bank    (deq_next_bank),
        .next_row     (deq_next_row),
        .bank_grant   (deq_grant),
        .next_grant   (deq_next_grant),
        .bank_rdata   (bank_rdata),
        .rsp_valid    (deq_rsp_valid),
        .rsp_empty    (deq_rsp_empty),
        .rsp_ring     (deq_rsp_ring),
        .rsp_data     (deq_rsp_data),
        .occupied     (deq_pipe_busy)
    );

    wire deq_out_of_range = lookup_fire & ~deq_in_range;

    // SPILL AND FILL
    wire [15:0]  wb_count;
    wire [3:0]   wb_head = {|wb_count[15:12], |wb_count[11:8], |wb_count[7:4], |wb_count[3:0]};
    reg  [1:0]   slot_q;
    wire         spill_start;
    wire [5:0]   spill_start_ring;
    wire         spill_start_area;
    wire [10:0]  spill_start_ptr;
    wire [6:0]   spill_start_first;
    wire [6:0]   spill_start_last;
    wire [3:0]   spill_bank_req;
    wire [7:0]   spill_bank_row;
    wire [3:0]   spill_grant;
    wire         spill_done_req;
    wire [5:0]   spill_done_ring;
    wire [RINGS_PER_SLICE-1:0] spill_done_hot;
    wire         spill_done_area;
    wire [10:0]  spill_done_ptr;
    wire         spill_done_taken;
    wire         spill_can_start;
    wire         spill_accept_ack;
    wire [5:0]   spill_query_ring;
    wire         spill_holds_ring;
    wire         spill_decide_match;
    wire         spill_active;

    vqm_spill_seq u_spill_seq (
        .clk          (slice_clk),
        .rst_n        (rst_n),
        .start        (spill_start),
        .start_ring   (spill_start_ring),
        .start_area   (spill_start_area),
        .start_ptr    (spill_start_ptr),
        .start_first  (spill_start_first),
        .start_last   (spill_start_last),
        .can_start    (spill_can_start),
        .ack          (spill_accept_ack),
        .reserved_bank (slot_q),
        .deq_bank     (deq_bank_req),
        .next_bank    (deq_next_bank),
        .write_bank   (wb_head),
        .bank_req     (spill_bank_req),
        .bank_row     (spill_bank_row),
        .bank_grant   (spill_grant),
        .bank_rdata   (bank_rdata),
        .done_req     (spill_done_req),
        .done_ring    (spill_done_ring),
        .done_hot     (spill_done_hot),
        .done_area    (spill_done_area),
        .done_ptr     (spill_done_ptr),
        .done_taken   (spill_done_taken),
        .query_ring   (spill_query_ring),
        .query_match  (spill_holds_ring),
        .decide_ring  (decide_ring),
        .decide_match (spill_decide_match),
        .active       (spill_active),
        .word_valid   (spill_word_valid),
        .word_index   (spill_word_index),
        .word_data    (spill_word_data)
    );

    wire         fill_data_req;
    wire [5:0]   fill_data_ring;
    wire         fill_data_taken;
    wire         fill_start;
    wire         fill_start_area;
    wire [10:0]  fill_start_ptr;
    wire [6:0]   fill_start_first;
    wire [6:0]   fill_start_last;
    wire [3:0]   fill_bank_req;
    wire [7:0]   fill_bank_row;
    wire [63:0]  fill_bank_data;
    wire [3:0]   fill_grant;
    wire         fill_done_req;
    wire [5:0]   fill_done_ring;
    wire         fill_done_area;
    wire [10:0]  fill_done_ptr;
    wire         fill_done_taken;
    wire         fill_active;
    wire [5:0]   fill_active_ring;

    vqm_fill_seq u_fill_seq (
        .clk          (slice_clk),
        .rst_n        (rst_n),
        .word_valid   (fill_word_q),
        .word_ring    (fill_word_ring_q),
        .word_index   (fill_word_index_q),
        .word_data    (fill_word_data_q),
        .data_req     (fill_data_req),
        .data_ring    (fill_data_ring),
        .data_taken   (fill_data_taken),
        .start        (fill_start),
        .start_area   (fill_start_area),
        .start_ptr    (fill_start_ptr),
        .start_first  (fill_start_first),
        .start_last   (fill_start_last),
        .bank_req     (fill_bank_req),
        .bank_row     (fill_bank_row),
        .bank_data    (fill_bank_data),
        .bank_grant   (fill_grant),
        .done_req     (fill_done_req),
        .done_ring    (fill_done_ring),
        .done_area    (fill_done_area),
        .done_ptr     (fill_done_ptr),
        .done_taken   (fill_done_taken),
        .active       (fill_active),
        .active_ring  (fill_active_ring),
        .ready        (fill_ready)
    );

    // SHARED RING PORT
    wire       slow_write_next;
    wire [5:0] slow_write_next_ring;
    wire       slow_write_next_go;
    wire       slow_write_next_geometry;
    wire [4:0] next_fields;  // {seg, vis1, vis0, wr, rd} of the ring written next
    wire [RINGS_PER_SLICE-1:0] slow_write_next_hot;
    wire       slow_pending;

    vqm_ring_slow u_slow (
        .clk               (slice_clk),
        .rst_n             (rst_n),
        .spill_req_valid   (spill_req_q),
        .spill_req_ring    (spill_ring_q),
        .fill_req_valid    (fill_req_q),
        .fill_req_ring     (fill_ring_q),
        .cfg_req_valid     (cfg_req_q),
        .cfg_req_write     (cfg_write_q),
        .cfg_req_ring      (cfg_ring_q),
        .cfg_req_reg       (cfg_reg_q),
        .cfg_req_wdata     (cfg_wdata_q),
        .spill_can_start   (spill_can_start),
        .spill_holds_ring  (spill_holds_ring),
        .spill_accept_ack  (spill_accept_ack),
        .spill_done_req    (spill_done_req),
        .spill_done_ring   (spill_done_ring),
        .spill_done_hot    (spill_done_hot),
        .spill_done_area   (spill_done_area),
        .spill_done_ptr    (spill_done_ptr),
        .fill_data_req     (fill_data_req),
        .fill_data_ring    (fill_data_ring),
        .fill_done_req     (fill_done_req),
        .fill_done_ring    (fill_done_ring),
        .fill_done_area    (fill_done_area),
        .fill_done_ptr     (fill_done_ptr),
        .spill_done_taken  (spill_done_taken),
        .fill_data_taken   (fill_data_taken),
        .fill_done_taken   (fill_done_taken),
        .spill_decide_match (spill_decide_match),
        .fill_active       (fill_active),
        .fill_active_ring  (fill_active_ring),
        .delay_match       (delay_match),
        .enq_lookup_valid  (enq_go),
        .enq_lookup_ring   (enq_ring_q),
        .enq_pin_valid     (enq_valid & enq_ready),
        .enq_pin_ring      (enq_ring),
        .decide_ring       (decide_ring),
        .spill_query_ring  (spill_query_ring),
        .state_all         (state_a),
        .raw_all           (raw_all),
        .write_go          (write_go),
        .write_op          (write_op),
        .write_ring        (write_ring),
        .write_hot         (write_hot),
        .write_area        (write_area),
        .write_value       (write_value),
        .write_target      (write_target),
        .write_start0      (write_start0),
        .write_start1      (write_start1),
        .write_bounds      (slow_bounds),
        .config_write      (config_write),
        .config_raw        (config_raw),
        .config_derived    (config_derived),
        .spill_start       (spill_start),
        .spill_start_ring  (spill_start_ring),
        .spill_start_area  (spill_start_area),
        .spill_start_ptr   (spill_start_ptr),
        .spill_start_first (spill_start_first),
        .spill_start_last  (spill_start_last),
        .fill_start        (fill_start),
        .fill_start_area   (fill_start_area),
        .fill_start_ptr    (fill_start_ptr),
        .fill_start_first  (fill_start_first),
        .fill_start_last   (fill_start_last),
        .deq_exchange      (deq_exchange),
        .spill_lock_hot    (spill_lock_hot),
        .write_next        (slow_write_next),
        .write_next_ring   (slow_write_next_ring),
        .write_next_go     (slow_write_next_go),
        .write_next_geometry (slow_write_next_geometry),
        .write_next_fields (next_fields),
        .write_next_hot    (slow_write_next_hot),
        .spill_ack_valid   (spill_ack_valid),
        .spill_ack_ok      (spill_ack_ok),
        .fill_ack_valid    (fill_ack_valid),
        .fill_ack_ok       (fill_ack_ok),
        .cfg_rsp_valid     (cfg_rsp_valid),
        .cfg_rsp_error     (cfg_rsp_error),
        .cfg_rsp_rdata     (cfg_rsp_rdata),
        .spill_wanted      (spill_wanted),
        .fill_wanted       (fill_wanted),
        .pending           (slow_pending)
    );

    // BANKS

    always @(posedge core_clk) begin
        if (!rst_n)
            slot_q <= 2'd0;
        else
            slot_q <= slot_q + 2'd1;
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            vqm_slice_bank u_bank (
                .clk           (slice_clk),
                .rst_n         (rst_n),
                .reserved_slot (slot_q == b),
                .push          (push_q[b]),
                .push_row      (push_row),
                .push_data     (push_data_q),
                .count         (wb_count[b*4 +: 4]),
                .deq_req       (deq_bank_req[b]),
                .deq_row       (deq_bank_row),
                .deq_late      (deq_bank_late),
                .deq_next_req  (deq_next_bank[b]),
                .deq_next_row  (deq_next_row),
                .deq_grant     (deq_grant[b]),
                .deq_next_grant (deq_next_grant[b]),
                .spill_req     (spill_bank_req[b]),
                .spill_row     (spill_bank_row),
                .spill_grant   (spill_grant[b]),
                .fill_req      (fill_bank_req[b]),
                .fill_row      (fill_bank_row),
                .fill_data     (fill_bank_data),
                .fill_grant    (fill_grant[b]),
                .rdata         (bank_rdata[b*64 +: 64])
            );
        end
    endgenerate

    // Ready falls at 3 entries, because the push stage puts a fourth enqueue
    // in flight behind the registered ready.
    wire wb_high = (wb_count[3:0] >= 4'd3) | (wb_count[7:4] >= 4'd3) |
                   (wb_count[11:8] >= 4'd3) | (wb_count[15:12] >= 4'd3);
    wire wb_busy = (|wb_count) | (|push_q);

    // READY AND ALARM
    // Low from the pin's reset until the logic leaves its own
    always @(posedge core_clk) begin
        if (!core_rst_n || !rst_n) begin
            enq_ready <= 1'b0;
            deq_ready <= 1'b0;
        end else begin
            enq_ready <= ~wb_high;
            deq_ready <= deq_ready_next;
        end
    end

    // The drop comes late from the store decision, so it is registered
    // beside the ring state before it reaches the pin register.
    reg overflow_q;

    always @(posedge slice_clk) begin
        if (!rst_n) begin
            overflow_q     <= 1'b0;
            alarm_overflow <= 1'b0;
        end else begin
            overflow_q     <= enq_drop | deq_out_of_range;
            alarm_overflow <= overflow_q;
        end
    end

    // CLOCK GATES
    // The slice gate opens on a request at the pins, so the enable flop
    // samples the pins in the same edge as the input registers.
    reg [5:0] linger_q;
    reg       slice_enable_q;
    reg [GROUPS-1:0] group_enable_q;

    wire pin_request = enq_valid | deq_valid | spill_req_valid | fill_req_valid |
                       fill_word_valid | cfg_req_valid;
    wire work = enq_valid_q | deq_valid_q | spill_req_q | fill_req_q | fill_word_q | cfg_req_q |
                skid_busy | deq_pipe_busy | delay_busy | wb_busy | spill_active |
                spill_word_valid | fill_active | ~fill_ready | slow_pending |
                spill_ack_valid | fill_ack_valid | cfg_rsp_valid | overflow_q | alarm_overflow;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            linger_q       <= 6'd63;
            slice_enable_q <= 1'b1;
        end else begin
            if (work | pin_request)
                linger_q <= 6'd63;
            else if (linger_q != 6'd0)
                linger_q <= linger_q - 6'd1;
            slice_enable_q <= pin_request | work | (linger_q != 6'd0);
        end
    end

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            always @(posedge core_clk) begin
                if (!rst_n)
                    group_enable_q[g] <= 1'b1;
                else
                    group_enable_q[g] <= (enq_valid & enq_ring[5:3] == g) |
                                         (deq_valid & deq_ring[5:3] == g) |
                                         deq_xfer | skid_busy |
                                         (vis_next_valid & vis_next_ring[5:3] == g) |
                                         (slow_write_next & slow_write_next_ring[5:3] == g);
            end

            vqm_clock_gate u_group_gate (
                .clk         (slice_clk),
                .enable      (group_enable_q[g]),
                .test_enable (scan_en),
                .gated_clk   (group_clk[g])
            );
        end
    endgenerate

    // Ring-state gates, one cycle ahead of the strobes of u_flags. Each copy
    // registers its own enables from these events. The gates of vis and of
    // the segment counts open exactly with their strobes. The rd and wr gates
    // open for every ring that the lookups may reach in the next cycle,
    // because the lookup decides from the state it updates, and the strobes
    // then pick the new or the old value in the data path.
    // The enqueue at the pins arrives late, so a geometry write's veto by it
    // is taken from the decoded pins at the last gate, ring by ring.
    wire [RINGS_PER_SLICE-1:0] next_write = slow_write_next_hot &
                                            ({RINGS_PER_SLICE{slow_write_next_go}} |
                                             ({RINGS_PER_SLICE{slow_write_next_geometry}} & ~enq_pin_hot));
    wire [RINGS_PER_SLICE-1:0] next_vis   = vis_next_hot & {RINGS_PER_SLICE{vis_next_valid}};

    assign gate_events = {~rst_n, vis_next_area, next_fields, next_vis, next_write,
                          enq_pin_hot, skid_queued_hot, deq_pin_hot};

    vqm_clock_gate u_slice_gate (
        .clk         (core_clk),
        .enable      (slice_enable_q),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
    );

endmodule
