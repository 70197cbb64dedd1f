// Shared ring port for spill and fill acceptance, sequencer updates, register access and the wanted scan.
module vqm_ring_slow (
    clk,
    rst_n,
    spill_req_valid,
    spill_req_ring,
    fill_req_valid,
    fill_req_ring,
    cfg_req_valid,
    cfg_req_write,
    cfg_req_ring,
    cfg_req_reg,
    cfg_req_wdata,
    spill_can_start,
    spill_holds_ring,
    spill_accept_ack,
    spill_done_req,
    spill_done_ring,
    spill_done_hot,
    spill_done_area,
    spill_done_ptr,
    fill_data_req,
    fill_data_ring,
    fill_done_req,
    fill_done_ring,
    fill_done_area,
    fill_done_ptr,
    spill_done_taken,
    fill_data_taken,
    fill_done_taken,
    spill_decide_match,
    fill_active,
    fill_active_ring,
    delay_match,
    enq_lookup_valid,
    enq_lookup_ring,
    enq_pin_valid,
    enq_pin_ring,
    decide_ring,
    spill_query_ring,
    state_all,
    raw_all,
    write_go,
    write_op,
    write_ring,
    write_hot,
    write_area,
    write_value,
    write_target,
    write_start0,
    write_start1,
    write_bounds,
    config_write,
    config_raw,
    config_derived,
    spill_start,
    spill_start_ring,
    spill_start_area,
    spill_start_ptr,
    spill_start_first,
    spill_start_last,
    fill_start,
    fill_start_area,
    fill_start_ptr,
    fill_start_first,
    fill_start_last,
    deq_exchange,
    spill_lock_hot,
    write_next,
    write_next_ring,
    write_next_go,
    write_next_geometry,
    write_next_fields,
    write_next_hot,
    spill_ack_valid,
    spill_ack_ok,
    fill_ack_valid,
    fill_ack_ok,
    cfg_rsp_valid,
    cfg_rsp_error,
    cfg_rsp_rdata,
    spill_wanted,
    fill_wanted,
    pending
);

`include "vqm_config.vh"

    input  wire                          clk;
    input  wire                          rst_n;

    // Requests from the slice pins
    input  wire                          spill_req_valid;
    input  wire [5:0]                    spill_req_ring;
    input  wire                          fill_req_valid;
    input  wire [5:0]                    fill_req_ring;
    input  wire                          cfg_req_valid;
    input  wire                          cfg_req_write;
    input  wire [5:0]                    cfg_req_ring;
    input  wire [2:0]                    cfg_req_reg;
    input  wire [18:0]                   cfg_req_wdata;

    // Sequencer requests
    input  wire                          spill_can_start;
    input  wire                          spill_holds_ring;
    input  wire                          spill_accept_ack;
    input  wire                          spill_done_req;
    input  wire [5:0]                    spill_done_ring;
    input  wire [RINGS_PER_SLICE-1:0]    spill_done_hot;
    input  wire                          spill_done_area;
    input  wire [10:0]                   spill_done_ptr;
    input  wire                          fill_data_req;
    input  wire [5:0]                    fill_data_ring;
    input  wire                          fill_done_req;
    input  wire [5:0]                    fill_done_ring;
    input  wire                          fill_done_area;
    input  wire [10:0]                   fill_done_ptr;
    output wire                          spill_done_taken;
    output wire                          fill_data_taken;
    output wire                          fill_done_taken;

    // Busy sources, sampled in the decision cycle
    input  wire                          spill_decide_match;
    input  wire                          fill_active;
    input  wire [5:0]                    fill_active_ring;
    input  wire                          delay_match;
    input  wire                          enq_lookup_valid;
    input  wire [5:0]                    enq_lookup_ring;
    input  wire                          enq_pin_valid;
    input  wire [5:0]                    enq_pin_ring;
    output wire [5:0]                    decide_ring;
    output wire [5:0]                    spill_query_ring;

    // State of the first copy and the configuration
    input  wire [RINGS_PER_SLICE*STATE_BITS-1:0] state_all;
    input  wire [RINGS_PER_SLICE*45-1:0] raw_all;

    // Ring state and configuration writes
    output wire                          write_go;
    output reg  [2:0]                    write_op;
    output wire [5:0]                    write_ring;
    output reg  [RINGS_PER_SLICE-1:0]    write_hot;
    output wire                          write_area;
    output wire [10:0]                   write_value;
    output wire [1:0]                    write_target;
    output wire [6:0]                    write_start0;
    output wire [6:0]                    write_start1;
    output wire [27:0]                   write_bounds;  // {last1, start1, last0, start0} of the written ring
    output wire                          config_write;
    output wire [44:0]                   config_raw;
    output wire [35:0]                   config_derived;

    // Spill acceptance towards the sequencer
    output reg                           spill_start;
    output wire [5:0]                    spill_start_ring;
    output wire                          spill_start_area;
    output wire [10:0]                   spill_start_ptr;
    output wire [6:0]                    spill_start_first;
    output wire [6:0]                    spill_start_last;

    // Fill write position towards the sequencer
    output reg                           fill_start;
    output wire                          fill_start_area;
    output wire [10:0]                   fill_start_ptr;
    output wire [6:0]                    fill_start_first;
    output wire [6:0]                    fill_start_last;

    // Exchange of areas by a dequeue, and the lock against it for an accepted spill, one bit per ring
    input  wire [RINGS_PER_SLICE-1:0]    deq_exchange;
    output wire [RINGS_PER_SLICE-1:0]    spill_lock_hot;

    // Ring written at the end of the next cycle and its fields, for the clock gates
    output wire                          write_next;
    output wire [5:0]                    write_next_ring;
    output wire                          write_next_go;        // without a geometry write
    output wire                          write_next_geometry;  // geometry write, unless its ring enqueues at the pins
    output wire [4:0]                    write_next_fields;  // {seg, vis1, vis0, wr, rd} that it updates
    output wire [RINGS_PER_SLICE-1:0]    write_next_hot;

    // Slice outputs
    output reg                           spill_ack_valid;
    output reg                           spill_ack_ok;
    output reg                           fill_ack_valid;
    output reg                           fill_ack_ok;
    output reg                           cfg_rsp_valid;
    output reg                           cfg_rsp_error;
    output reg  [17:0]                   cfg_rsp_rdata;
    output wire [RINGS_PER_SLICE-1:0]    spill_wanted;
    output wire [RINGS_PER_SLICE-1:0]    fill_wanted;

    output wire                          pending;

    localparam [COUNT_BITS-1:0] SHARE = SLOTS_PER_RING[COUNT_BITS-1:0];

    localparam [2:0] KIND_SCAN       = 3'd0;
    localparam [2:0] KIND_SPILL      = 3'd1;
    localparam [2:0] KIND_FILL       = 3'd2;
    localparam [2:0] KIND_SPILL_DONE = 3'd3;
    localparam [2:0] KIND_FILL_DONE  = 3'd4;
    localparam [2:0] KIND_CFG        = 3'd5;
    localparam [2:0] KIND_FILL_DATA  = 3'd6;

    localparam [2:0] OP_SPILL_ACCEPT = 3'd1;
    localparam [2:0] OP_FILL_ACCEPT  = 3'd2;
    localparam [2:0] OP_SPILL_DONE   = 3'd3;
    localparam [2:0] OP_FILL_DONE    = 3'd4;
    localparam [2:0] OP_GEOMETRY     = 3'd5;
    localparam [2:0] OP_INJECT       = 3'd6;

    // PENDING REQUESTS
    wire       spill_pend_q;
    wire [5:0] spill_ring_q;
    wire       fill_pend_q;
    wire [5:0] fill_ring_q;
    reg        cfg_pend_q;
    reg        cfg_write_q;
    reg [5:0]  cfg_ring_q;
    reg [2:0]  cfg_reg_q;
    reg [18:0] cfg_wdata_q;
    reg [5:0]  scan_ring_q;
    wire [RINGS_PER_SLICE-1:0] spill_hot_q;  // decoded ring numbers of the pending requests
    wire [RINGS_PER_SLICE-1:0] fill_hot_q;
    reg [RINGS_PER_SLICE-1:0] cfg_hot_q;
    reg [RINGS_PER_SLICE-1:0] scan_hot_q;

    // Operations on different rings follow each other in consecutive cycles.
    // An operation waits while one on its own ring is between the snapshot and
    // the state write, so it always reads the state written by the one before.
    reg        s2_valid_q;
    reg        s2_real_q;
    reg [2:0]  s2_kind_q;
    reg [5:0]  s2_ring_q;
    reg [RINGS_PER_SLICE-1:0] s2_hot_q;
    reg        s2_area_q;
    reg [10:0] s2_value_q;
    reg        s3_valid_q;
    reg        s3_real_q;
    reg [2:0]  s3_kind_q;
    reg [5:0]  s3_ring_q;
    reg [RINGS_PER_SLICE-1:0] s3_hot_q;
    reg        s3_area_q;
    reg [10:0] s3_value_q;
    reg        s4_real_q;
    reg [5:0]  s4_ring_q;

    // Ring hazards against the operations in flight
    function hazard;
        input [5:0] ring;
        input       s2_real;
        input [5:0] s2_ring;
        input       s3_real;
        input [5:0] s3_ring;
        input       s4_real;
        input [5:0] s4_ring;
        begin
            hazard = (s2_real & s2_ring == ring) |
                     (s3_real & s3_ring == ring) |
                     (s4_real & s4_ring == ring);
        end
    endfunction

    // Spill and fill requests wait in order, two of each kind
    wire take_spill;
    wire take_fill;

    vqm_ring_requests u_spill_requests (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (spill_req_valid),
        .in_ring    (spill_req_ring),
        .take       (take_spill),
        .head_valid (spill_pend_q),
        .head_ring  (spill_ring_q),
        .head_hot   (spill_hot_q)
    );

    vqm_ring_requests u_fill_requests (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (fill_req_valid),
        .in_ring    (fill_req_ring),
        .take       (take_fill),
        .head_valid (fill_pend_q),
        .head_ring  (fill_ring_q),
        .head_hot   (fill_hot_q)
    );

    // The sequencer's queue is checked at issue but filled three cycles later,
    // so a spill issues only with no other spill between issue and start.
    wire spill_in_flight;

    // The spill done event goes first, so its hazard check uses the rings in
    // flight as one registered one-hot vector and the ring decoded by the
    // sequencer, with no compare on the path into the snapshot select.
    reg [RINGS_PER_SLICE-1:0] busy_hot_q;

    wire can_sdone = spill_done_req & ~|(spill_done_hot & busy_hot_q);
    wire can_fdone = fill_done_req & ~hazard(fill_done_ring, s2_real_q, s2_ring_q, s3_real_q, s3_ring_q, s4_real_q, s4_ring_q);
    wire can_fdata = fill_data_req & ~hazard(fill_data_ring, s2_real_q, s2_ring_q, s3_real_q, s3_ring_q, s4_real_q, s4_ring_q);
    wire spill_free = spill_pend_q & spill_can_start & ~spill_in_flight & ~hazard(spill_ring_q, s2_real_q, s2_ring_q, s3_real_q, s3_ring_q, s4_real_q, s4_ring_q);
    wire can_spill = spill_free & ~spill_holds_ring;
    wire can_fill  = fill_pend_q & ~hazard(fill_ring_q, s2_real_q, s2_ring_q, s3_real_q, s3_ring_q, s4_real_q, s4_ring_q);
    wire can_cfg   = cfg_pend_q & ~hazard(cfg_ring_q, s2_real_q, s2_ring_q, s3_real_q, s3_ring_q, s4_real_q, s4_ring_q);
    wire can_scan  = ~hazard(scan_ring_q, s2_real_q, s2_ring_q, s3_real_q, s3_ring_q, s4_real_q, s4_ring_q);

    wire take_sdone = can_sdone;
    wire take_fdone = ~can_sdone & can_fdone;
    wire take_fdata = ~can_sdone & ~can_fdone & can_fdata;
    assign take_spill = ~can_sdone & ~can_fdone & ~can_fdata & can_spill;
    assign take_fill  = ~can_sdone & ~can_fdone & ~can_fdata & ~can_spill & can_fill;
    wire take_cfg   = ~can_sdone & ~can_fdone & ~can_fdata & ~can_spill & ~can_fill & can_cfg;
    wire take_real  = take_sdone | take_fdone | take_fdata | take_spill | take_fill | take_cfg;
    wire take_scan  = ~take_real & can_scan;

    assign spill_query_ring = spill_ring_q;

    reg [2:0]  issue_kind;
    reg [5:0]  issue_ring;
    reg        issue_area;
    reg [10:0] issue_value;

    always @(*) begin
        issue_kind  = KIND_SCAN;
        issue_ring  = scan_ring_q;
        issue_area  = 1'b0;
        issue_value = 11'd0;
        if (take_sdone) begin
            issue_kind  = KIND_SPILL_DONE;
            issue_ring  = spill_done_ring;
            issue_area  = spill_done_area;
            issue_value = spill_done_ptr;
        end else if (take_fdone) begin
            issue_kind  = KIND_FILL_DONE;
            issue_ring  = fill_done_ring;
            issue_area  = fill_done_area;
            issue_value = fill_done_ptr;
        end else if (take_fdata) begin
            issue_kind  = KIND_FILL_DATA;
            issue_ring  = fill_data_ring;
        end else if (take_spill) begin
            issue_kind  = KIND_SPILL;
            issue_ring  = spill_ring_q;
        end else if (take_fill) begin
            issue_kind  = KIND_FILL;
            issue_ring  = fill_ring_q;
        end else if (take_cfg) begin
            issue_kind  = KIND_CFG;
            issue_ring  = cfg_ring_q;
        end
    end

    // Decoded ring of the issued operation, picked from decoded candidates so
    // that the snapshot read does not wait for a decoder behind the priority.
    // The spill sequencer's ring check comes late, so it only steers the last
    // mux between the spill and the choice made without the spill.
    wire before_spill = can_sdone | can_fdone | can_fdata;
    wire pick_spill   = spill_free & ~before_spill & ~spill_holds_ring;
    wire fill_next    = ~before_spill & can_fill;
    wire cfg_next     = ~before_spill & ~can_fill & can_cfg;
    wire scan_next    = ~before_spill & ~can_fill & ~can_cfg;

    reg [RINGS_PER_SLICE-1:0] sdone_hot;
    reg [RINGS_PER_SLICE-1:0] fdone_hot;
    reg [RINGS_PER_SLICE-1:0] fdata_hot;
    reg [RINGS_PER_SLICE-1:0] other_hot;
    reg [RINGS_PER_SLICE-1:0] issue_hot;

    integer d;
    always @(*) begin
        for (d = 0; d < RINGS_PER_SLICE; d = d + 1) begin
            fdone_hot[d] = fill_done_ring == d[5:0];
            fdata_hot[d] = fill_data_ring == d[5:0];
        end
        sdone_hot = spill_done_hot;
        other_hot = (sdone_hot & {RINGS_PER_SLICE{take_sdone}}) |
                    (fdone_hot & {RINGS_PER_SLICE{take_fdone}}) |
                    (fdata_hot & {RINGS_PER_SLICE{take_fdata}}) |
                    (fill_hot_q & {RINGS_PER_SLICE{fill_next}}) |
                    (cfg_hot_q & {RINGS_PER_SLICE{cfg_next}}) |
                    (scan_hot_q & {RINGS_PER_SLICE{scan_next}});
        issue_hot = pick_spill ? spill_hot_q : other_hot;
    end

    assign spill_done_taken = take_sdone;
    assign fill_done_taken  = take_fdone;
    assign fill_data_taken  = take_fdata;
    assign pending = spill_pend_q | fill_pend_q | cfg_pend_q | s2_real_q | s3_real_q | s4_real_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_pend_q   <= 1'b0;
            scan_ring_q  <= 6'd0;
            scan_hot_q   <= {{(RINGS_PER_SLICE-1){1'b0}}, 1'b1};
        end else begin
            if (cfg_req_valid)
                cfg_pend_q <= 1'b1;
            else if (take_cfg)
                cfg_pend_q <= 1'b0;
            if (take_scan) begin
                if (scan_ring_q == RINGS_PER_SLICE - 1)
                    scan_ring_q <= 6'd0;
                else
                    scan_ring_q <= scan_ring_q + 6'd1;
                scan_hot_q <= {scan_hot_q[RINGS_PER_SLICE-2:0], scan_hot_q[RINGS_PER_SLICE-1]};
            end
        end
    end

    integer r;
    always @(posedge clk) begin
        for (r = 0; r < RINGS_PER_SLICE; r = r + 1) begin
            if (cfg_req_valid)
                cfg_hot_q[r] <= cfg_req_ring == r[5:0];
        end
        if (cfg_req_valid) begin
            cfg_write_q <= cfg_req_write;
            cfg_ring_q  <= cfg_req_ring;
            cfg_reg_q   <= cfg_req_reg;
            cfg_wdata_q <= cfg_req_wdata;
        end
    end

    // SNAPSHOT OF THE RING
    // AND-OR reads on decoded ring numbers. The state of the pending spill's
    // ring is read on its own and picked last, which keeps the late spill
    // decision off the wide read.
    reg [STATE_BITS-1:0] spill_state;
    reg [STATE_BITS-1:0] other_state;
    reg [44:0] ring_raw;

    integer k;
    always @(*) begin
        spill_state = {STATE_BITS{1'b0}};
        other_state = {STATE_BITS{1'b0}};
        ring_raw    = 45'd0;
        for (k = 0; k < RINGS_PER_SLICE; k = k + 1) begin
            spill_state = spill_state | (state_all[k*STATE_BITS +: STATE_BITS] & {STATE_BITS{spill_hot_q[k]}});
            other_state = other_state | (state_all[k*STATE_BITS +: STATE_BITS] & {STATE_BITS{other_hot[k]}});
            ring_raw    = ring_raw    | (raw_all[k*45 +: 45]   & {45{issue_hot[k]}});
        end
    end

    wire [STATE_BITS-1:0] ring_state = pick_spill ? spill_state : other_state;

    reg [STATE_BITS-1:0] snap_state_q;
    reg [44:0] snap_raw_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid_q <= 1'b0;
            s2_real_q  <= 1'b0;
            busy_hot_q <= {RINGS_PER_SLICE{1'b0}};
        end else begin
            s2_valid_q <= take_real | take_scan;
            s2_real_q  <= take_real;
            busy_hot_q <= (issue_hot & {RINGS_PER_SLICE{take_real}}) |
                          (s2_hot_q & {RINGS_PER_SLICE{s2_real_q}}) |
                          (s3_hot_q & {RINGS_PER_SLICE{s3_real_q}});
        end
    end

    always @(posedge clk) begin
        s2_kind_q    <= issue_kind;
        s2_ring_q    <= issue_ring;
        s2_hot_q     <= issue_hot;
        s2_area_q    <= issue_area;
        s2_value_q   <= issue_value;
        snap_state_q <= ring_state;
        snap_raw_q   <= ring_raw;
    end

    // GEOMETRY OF THE SNAPSHOT
    wire [10:0] rd0   = snap_state_q[10:0];
    wire [10:0] vis0  = snap_state_q[21:11];
    wire [10:0] wr0   = snap_state_q[32:22];
    wire [10:0] rd1   = snap_state_q[43:33];
    wire [10:0] vis1  = snap_state_q[54:44];
    wire [10:0] wr1   = snap_state_q[65:55];
    wire        head  = snap_state_q[66];
    wire [COUNT_BITS-1:0] dram  = snap_state_q[67 +: COUNT_BITS];
    wire [COUNT_BITS-1:0] total = snap_state_q[67 + COUNT_BITS +: COUNT_BITS];

    wire [6:0]  old_base  = snap_raw_q[6:0];
    wire [7:0]  old_size  = snap_raw_q[14:7];
    wire [7:0]  old_split = snap_raw_q[22:15];
    wire [10:0] old_hwm   = snap_raw_q[33:23];
    wire [10:0] old_lwm   = snap_raw_q[44:34];

    // The derived fields are recomputed here rather than read from the
    // configuration, so the snapshot carries the written registers only.
    wire [8:0] old_end   = {2'd0, old_base} + {1'b0, old_size};
    wire       old_valid = (old_size != 8'd0) && (old_split != 8'd0) && (old_split < old_size) &&
                           (old_end <= 9'd128) && (s2_ring_q < RINGS_PER_SLICE);
    wire [6:0] start1    = old_base + old_split[6:0];
    wire [6:0] last0     = start1 - 7'd1;
    wire [6:0] last1     = old_base + old_size[6:0] - 7'd1;
    wire [6:0] units1    = old_size[6:0] - old_split[6:0];

    // COUNTS
    wire [9:0] size0 = {old_split[6:0], 3'd0};
    wire [9:0] size1 = {units1, 3'd0};

    wire [9:0] held0 = (wr0[9:0] - rd0[9:0]) + ((wr0[10] != rd0[10]) ? size0 : 10'd0);
    wire [9:0] held1 = (wr1[9:0] - rd1[9:0]) + ((wr1[10] != rd1[10]) ? size1 : 10'd0);
    wire [10:0] rd_tail   = head ? rd0 : rd1;
    wire [10:0] vis_tail  = head ? vis0 : vis1;
    wire [9:0]  size_tail = head ? size0 : size1;
    wire [9:0] visible_tail = (vis_tail[9:0] - rd_tail[9:0]) +
                              ((vis_tail[10] != rd_tail[10]) ? size_tail : 10'd0);

    wire [9:0]  held_head = head ? held1 : held0;
    wire [9:0]  size_head = head ? size1 : size0;
    wire [10:0] threshold = (old_hwm < 11'd8) ? 11'd8 : old_hwm;

    // The head area can take a segment while held(head) <= size - 8
    wire share_full = total >= SHARE;
    wire spill_cond = old_valid & ({1'b0, visible_tail} >= threshold) &
                      ((held_head != 10'd0) | (total != 0)) & ~share_full;
    wire fill_cond  = old_valid & ({1'b0, held_head} <= old_lwm) &
                      (held_head <= size_head - 10'd8) & (dram != 0);

    // New configuration for a register write
    wire [6:0]  new_base  = (cfg_reg_q == 3'd0) ? cfg_wdata_q[9:3]  : old_base;
    wire [7:0]  new_size  = (cfg_reg_q == 3'd1) ? cfg_wdata_q[10:3] : old_size;
    wire [7:0]  new_split = (cfg_reg_q == 3'd2) ? cfg_wdata_q[10:3] : old_split;
    wire [10:0] new_hwm   = (cfg_reg_q == 3'd3) ? cfg_wdata_q[10:0] : old_hwm;
    wire [10:0] new_lwm   = (cfg_reg_q == 3'd4) ? cfg_wdata_q[10:0] : old_lwm;
    wire [8:0]  new_end   = {2'd0, new_base} + {1'b0, new_size};
    wire        new_valid = (new_size != 8'd0) && (new_split != 8'd0) && (new_split < new_size) &&
                            (new_end <= 9'd128);
    wire [6:0]  new_start1 = new_base + new_split[6:0];
    wire [6:0]  new_rel0   = new_split[6:0] - 7'd1;
    wire [6:0]  new_rel1   = new_size[6:0] - new_split[6:0] - 7'd1;
    wire [6:0]  new_last0  = new_start1 - 7'd1;
    wire [6:0]  new_last1  = new_base + new_size[6:0] - 7'd1;

    // Register read data, the busy bit added in the decision cycle
    wire [10:0] held_sum = {1'b0, held0} + {1'b0, held1};
    reg  [16:0] read_data;
    always @(*) begin
        read_data = 17'd0;
        case (cfg_reg_q)
            3'd0: read_data[9:3]  = old_base;
            3'd1: read_data[10:3] = old_size;
            3'd2: read_data[10:3] = old_split;
            3'd3: read_data[10:0] = old_hwm;
            3'd4: read_data[10:0] = old_lwm;
            3'd5: read_data = {total, held_sum};
            default: read_data = 17'd0;
        endcase
    end

    // A dequeue of the ring in the cycle after the spill's snapshot may still
    // exchange the areas, since the lock below holds only for an accepted
    // spill. The spill is then refused, because its snapshot shows the areas
    // before the exchange.
    wire spill_in_s2     = s2_real_q & s2_kind_q == KIND_SPILL;
    wire spill_exchanged = |(deq_exchange & s2_hot_q);
    reg  s3_spill_ok_q;

    always @(posedge clk) begin
        if (!rst_n)
            s3_spill_ok_q <= 1'b0;
        else
            s3_spill_ok_q <= spill_in_s2 & spill_cond & ~spill_exchanged;
    end

    reg        s3_write_q;
    reg [2:0]  s3_reg_q;
    reg [1:0]  s3_target_q;
    reg        s3_spill_cond_q;
    reg        s3_fill_cond_q;
    reg        s3_moving_q;
    reg        s3_share_full_q;
    reg [16:0] s3_read_q;
    reg [44:0] s3_new_raw_q;
    reg [35:0] s3_new_derived_q;
    reg [6:0]  s3_new_start1_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid_q <= 1'b0;
            s3_real_q  <= 1'b0;
        end else begin
            s3_valid_q <= s2_valid_q;
            s3_real_q  <= s2_real_q;
        end
    end

    always @(posedge clk) begin
        s3_kind_q        <= s2_kind_q;
        s3_ring_q        <= s2_ring_q;
        s3_hot_q         <= s2_hot_q;
        s3_area_q        <= s2_area_q;
        s3_value_q       <= s2_value_q;
        s3_write_q       <= cfg_write_q;
        s3_reg_q         <= cfg_reg_q;
        s3_target_q      <= cfg_wdata_q[1:0];
        s3_spill_cond_q  <= spill_cond;
        s3_fill_cond_q   <= fill_cond;
        s3_moving_q      <= total != dram;
        s3_share_full_q  <= share_full;
        s3_read_q        <= read_data;
        s3_new_raw_q     <= {new_lwm, new_hwm, new_split, new_size, new_base};
        s3_new_derived_q <= {new_last1, new_last0, new_start1, new_valid, new_rel1, new_rel0};
        s3_new_start1_q  <= new_start1;
    end

    // Sequencer start values travel with their operation
    reg        s3_head_q;
    reg [10:0] s3_rd_tail_q;
    reg [10:0] s3_vis_head_q;
    reg [6:0]  s3_first_tail_q;
    reg [6:0]  s3_last_tail_q;
    reg [6:0]  s3_first_head_q;
    reg [6:0]  s3_last_head_q;

    always @(posedge clk) begin
        if (s2_real_q) begin
            s3_head_q       <= head;
            s3_rd_tail_q    <= rd_tail;
            s3_vis_head_q   <= head ? vis1 : vis0;
            s3_first_tail_q <= head ? old_base : start1;
            s3_last_tail_q  <= head ? last0 : last1;
            s3_first_head_q <= head ? start1 : old_base;
            s3_last_head_q  <= head ? last1 : last0;
        end
    end

    // DECISION
    wire in_range = s3_ring_q < RINGS_PER_SLICE;

    // The decision is registered, so the write one cycle later must also be
    // safe against an enqueue of the ring that reaches its lookup in that cycle.
    // That enqueue is at the pins now.
    assign decide_ring = s3_ring_q;
    wire enq_next_hit = enq_pin_valid & enq_pin_ring == s3_ring_q;
    wire busy_inside  = s3_moving_q |
                        spill_decide_match |
                        (fill_active & fill_active_ring == s3_ring_q) |
                        delay_match |
                        (enq_lookup_valid & enq_lookup_ring == s3_ring_q);
    wire busy = busy_inside | enq_next_hit;

    wire is_spill = s3_real_q & s3_kind_q == KIND_SPILL;
    wire is_fill  = s3_real_q & s3_kind_q == KIND_FILL;
    wire is_cfg   = s3_real_q & s3_kind_q == KIND_CFG;
    wire is_scan  = s3_valid_q & ~s3_real_q;

    // The enqueue at the pins arrives late in the cycle, so it is applied last
    wire geometry_reg = s3_reg_q <= 3'd2;
    wire cfg_refused  = ~in_range | (s3_reg_q == 3'd6) | (s3_write_q & (s3_reg_q == 3'd5));
    wire cfg_error    = cfg_refused | (s3_write_q & geometry_reg & busy_inside) |
                        (s3_write_q & geometry_reg & enq_next_hit);
    wire config_ready = is_cfg & s3_write_q & ~cfg_refused & (s3_reg_q <= 3'd4) &
                        ~(geometry_reg & busy_inside);
    wire geometry_go  = config_ready & geometry_reg;
    wire cfg_config   = config_ready & ~(geometry_reg & enq_next_hit);
    wire cfg_geometry = geometry_go & ~enq_next_hit;
    wire cfg_inject   = is_cfg & s3_write_q & ~cfg_refused & (s3_reg_q == 3'd7);

    wire spill_ok = s3_spill_ok_q;
    wire fill_ok  = is_fill & in_range & s3_fill_cond_q;

    reg [2:0] decide_op;
    always @(*) begin
        decide_op = OP_SPILL_DONE;
        case (s3_kind_q)
            KIND_SPILL:      decide_op = OP_SPILL_ACCEPT;
            KIND_FILL:       decide_op = OP_FILL_ACCEPT;
            KIND_SPILL_DONE: decide_op = OP_SPILL_DONE;
            KIND_FILL_DONE:  decide_op = OP_FILL_DONE;
            default:         decide_op = cfg_inject ? OP_INJECT : OP_GEOMETRY;
        endcase
    end

    wire decide_other = spill_ok | fill_ok | cfg_inject |
                        (s3_real_q & (s3_kind_q == KIND_SPILL_DONE || s3_kind_q == KIND_FILL_DONE));
    wire decide_go    = decide_other | cfg_geometry;

    reg        s4_lock_q;  // spill in its write stage

    // WRITE STAGE
    reg        s4_go_q;
    reg [2:0]  s4_op_q;
    reg        s4_area_q;
    reg [10:0] s4_value_q;
    reg [1:0]  s4_target_q;
    reg        s4_config_q;
    reg [44:0] s4_new_raw_q;
    reg [35:0] s4_new_derived_q;
    reg [6:0]  s4_new_start1_q;
    reg        s4_head_q;
    reg [10:0] s4_rd_tail_q;
    reg [10:0] s4_vis_head_q;
    reg [6:0]  s4_first_tail_q;
    reg [6:0]  s4_last_tail_q;
    reg [6:0]  s4_first_head_q;
    reg [6:0]  s4_last_head_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_real_q   <= 1'b0;
            s4_go_q     <= 1'b0;
            s4_config_q <= 1'b0;
            s4_lock_q   <= 1'b0;
        end else begin
            s4_real_q   <= s3_real_q;
            s4_go_q     <= decide_go;
            s4_config_q <= cfg_config;
            s4_lock_q   <= is_spill;
        end
    end

    always @(posedge clk) begin
        s4_ring_q        <= s3_ring_q;
        s4_op_q          <= decide_op;
        s4_area_q        <= s3_area_q;
        s4_value_q       <= s3_value_q;
        s4_target_q      <= s3_target_q;
        s4_new_raw_q     <= s3_new_raw_q;
        s4_new_derived_q <= s3_new_derived_q;
        s4_new_start1_q  <= s3_new_start1_q;
        s4_head_q        <= s3_head_q;
        s4_rd_tail_q     <= s3_rd_tail_q;
        s4_vis_head_q    <= s3_vis_head_q;
        s4_first_tail_q  <= s3_first_tail_q;
        s4_last_tail_q   <= s3_last_tail_q;
        s4_first_head_q  <= s3_first_head_q;
        s4_last_head_q   <= s3_last_head_q;
    end

    always @(*) write_op = s4_op_q;

    // Decoded ring of the write stage, for the update strobes of every ring
    always @(posedge clk)
        write_hot <= s3_hot_q;

    assign write_go       = s4_go_q;
    assign write_ring     = s4_ring_q;
    assign write_area     = s4_area_q;
    assign write_value    = s4_value_q;
    assign write_target   = s4_target_q;
    assign write_start0   = s4_new_raw_q[6:0];
    assign write_start1   = s4_new_start1_q;
    assign config_write   = s4_config_q;

    // The written ring's area bounds come with the operation from its
    // snapshot, which no geometry write can pass, so the configuration is
    // not read a second time for the write.
    assign write_bounds = s4_head_q ? {s4_last_head_q, s4_first_head_q, s4_last_tail_q, s4_first_tail_q} :
                                      {s4_last_tail_q, s4_first_tail_q, s4_last_head_q, s4_first_head_q};
    assign config_raw     = s4_new_raw_q;
    assign config_derived = s4_new_derived_q;

    // A dequeue must not exchange the areas of a ring whose accepted spill is
    // between its decision and its state write. A refused spill locks nothing.
    assign spill_in_flight = spill_in_s2 | is_spill | s4_lock_q;
    assign spill_lock_hot = (s3_hot_q & {RINGS_PER_SLICE{spill_ok}}) |
                            (write_hot & {RINGS_PER_SLICE{spill_start}});
    assign write_next        = s3_real_q;
    assign write_next_ring   = s3_ring_q;
    assign write_next_go       = decide_other;
    assign write_next_geometry = geometry_go;
    assign write_next_hot    = s3_hot_q;

    wire next_clear  = decide_op == OP_GEOMETRY;
    wire next_fdone  = decide_op == OP_FILL_DONE;
    wire next_inject = decide_op == OP_INJECT;
    assign write_next_fields = {next_clear | next_fdone | decide_op == OP_SPILL_ACCEPT | decide_op == OP_FILL_ACCEPT,
                                next_clear | (next_fdone & s3_area_q),
                                next_clear | (next_fdone & ~s3_area_q),
                                next_clear | next_inject | decide_op == OP_FILL_ACCEPT,
                                next_clear | next_inject | decide_op == OP_SPILL_DONE};

    wire [17:0] rsp_data = {(s3_reg_q == 3'd5) & busy, s3_read_q};

    assign spill_start_ring  = s4_ring_q;
    assign spill_start_area  = ~s4_head_q;
    assign spill_start_ptr   = s4_rd_tail_q;
    assign spill_start_first = s4_first_tail_q;
    assign spill_start_last  = s4_last_tail_q;
    assign fill_start_area   = s4_head_q;
    assign fill_start_ptr    = s4_vis_head_q;
    assign fill_start_first  = s4_first_head_q;
    assign fill_start_last   = s4_last_head_q;

    // RESULTS
    // Accepted spills are acknowledged by the spill sequencer, refused ones here.
    reg  s4_spill_refused_q;
    reg  s4_fill_q;
    reg  s4_fill_ok_q;
    reg  s4_cfg_q;
    reg  s4_cfg_error_q;
    reg  [17:0] s4_rdata_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_spill_refused_q <= 1'b0;
            s4_fill_q          <= 1'b0;
            s4_fill_ok_q       <= 1'b0;
            s4_cfg_q           <= 1'b0;
            s4_cfg_error_q     <= 1'b0;
            s4_rdata_q         <= 18'd0;
            spill_start        <= 1'b0;
            fill_start         <= 1'b0;
        end else begin
            s4_spill_refused_q <= is_spill & ~spill_ok;
            s4_fill_q          <= is_fill;
            s4_fill_ok_q       <= fill_ok;
            s4_cfg_q           <= is_cfg;
            s4_cfg_error_q     <= cfg_error;
            s4_rdata_q         <= (s3_write_q | cfg_error) ? 18'd0 : rsp_data;
            spill_start        <= spill_ok;
            fill_start         <= s3_real_q & s3_kind_q == KIND_FILL_DATA;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            spill_ack_valid <= 1'b0;
            spill_ack_ok    <= 1'b0;
            fill_ack_valid  <= 1'b0;
            fill_ack_ok     <= 1'b0;
            cfg_rsp_valid   <= 1'b0;
            cfg_rsp_error   <= 1'b0;
            cfg_rsp_rdata   <= 18'd0;
        end else begin
            spill_ack_valid <= s4_spill_refused_q | spill_accept_ack;
            spill_ack_ok    <= spill_accept_ack;
            fill_ack_valid  <= s4_fill_q;
            fill_ack_ok     <= s4_fill_ok_q;
            cfg_rsp_valid   <= s4_cfg_q;
            cfg_rsp_error   <= s4_cfg_error_q;
            cfg_rsp_rdata   <= s4_rdata_q;
        end
    end

    // Wanted flags, one load per ring, held as complements so that no
    // inverter is left behind the kit's inverted-output flop
    reg s4_wanted_update_q;
    reg s4_spill_wanted_q;
    reg s4_fill_wanted_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_wanted_update_q <= 1'b0;
            s4_spill_wanted_q  <= 1'b0;
            s4_fill_wanted_q   <= 1'b0;
        end else begin
            s4_wanted_update_q <= in_range & (is_scan | is_spill | is_fill | cfg_geometry);
            s4_spill_wanted_q  <= is_scan & s3_spill_cond_q;
            s4_fill_wanted_q   <= is_scan & s3_fill_cond_q;
        end
    end

    wire spill_wanted_next = rst_n & s4_spill_wanted_q;
    wire fill_wanted_next  = rst_n & s4_fill_wanted_q;

    reg [RINGS_PER_SLICE-1:0] spill_wanted_n;
    reg [RINGS_PER_SLICE-1:0] fill_wanted_n;

    genvar i;
    generate
        for (i = 0; i < RINGS_PER_SLICE; i = i + 1) begin : g_wanted
            wire load = (s4_wanted_update_q & s4_ring_q == i) | ~rst_n;
            always @(posedge clk) begin
                if (load) begin
                    spill_wanted_n[i] <= ~spill_wanted_next;
                    fill_wanted_n[i]  <= ~fill_wanted_next;
                end
            end
        end
    endgenerate

    assign spill_wanted = ~spill_wanted_n;
    assign fill_wanted  = ~fill_wanted_n;

    // SEGMENT SHARE CHECKS
    // The checks wait for a first reset, as in the bank arbiter.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    integer c;
    always @(posedge clk) begin
        if (rst_n & reset_seen) begin
            for (c = 0; c < RINGS_PER_SLICE; c = c + 1) begin
                assert (state_all[c*STATE_BITS + 67 + COUNT_BITS +: COUNT_BITS] <= SHARE)
                    else $error("ring %0d has more segments than its %0d slots", c, SLOTS_PER_RING);
                assert (state_all[c*STATE_BITS + 67 +: COUNT_BITS] <= state_all[c*STATE_BITS + 67 + COUNT_BITS +: COUNT_BITS])
                    else $error("ring %0d has more segments in DRAM than in flight", c);
            end
            assert (!(spill_ok && s3_share_full_q)) else $error("spill accepted for ring %0d with its share full", s3_ring_q);
        end
    end

    // DECODED RING CHECK
    // The slice takes a geometry write's veto by the enqueue at the pins ring
    // by ring from s3_hot_q, which must then decode s3_ring_q.
    always @(posedge clk) begin
        if (rst_n & reset_seen)
            assert (!geometry_go || s3_hot_q == {{(RINGS_PER_SLICE-1){1'b0}}, 1'b1} << s3_ring_q)
                else $error("geometry write for ring %0d with decoded ring %h", s3_ring_q, s3_hot_q);
    end

endmodule
