module vqm_tb;

    timeunit 1ns;
    timeprecision 1ps;

    `include "vqm_config.vh"

    localparam integer RINGS = 4 * 32;
    localparam integer RING_SPAN = 8 * (128 / RINGS_PER_SLICE);    // words of the store for each ring
    localparam integer RING_HALF = 8 * (RING_SPAN / 16);
    localparam integer MID_RING = RINGS_PER_SLICE / 2;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;
    localparam logic [15:0] VERSION = 16'h0000;
    localparam logic [15:0] PARAMS = 16'h0004;
    localparam logic [15:0] ALARM_STATUS = 16'h0010;
    localparam logic [15:0] ECC_COUNT = 16'h0018;
    localparam logic [15:0] SPILL_BASE_LO = 16'h0020;
    localparam logic [15:0] SPILL_BASE_HI = 16'h0024;
    localparam logic [15:0] ENGINE_CTRL = 16'h0028;
    localparam logic [15:0] TEST_INJECT = 16'h0030;
    localparam logic [15:0] FILL_STOPPED = 16'h0040;
    localparam integer R_BASE = 0;
    localparam integer R_SIZE = 4;
    localparam integer R_SPLIT = 8;
    localparam integer R_HWM = 12;
    localparam integer R_LWM = 16;
    localparam integer R_STATUS = 20;
    // STATUS fields: held words, a 6-bit segment count, fills stopped, busy
    localparam logic [31:0] ST_SEGMENT = 32'h0000_0800;
    localparam logic [31:0] ST_STOPPED = 32'h0002_0000;
    localparam logic [31:0] ST_BUSY = 32'h0004_0000;
    localparam logic [31:0] ST_FIELDS = 32'h0007_FFFF;
    localparam logic [31:0] ST_NOT_BUSY = 32'h0003_FFFF;
    localparam integer SLOTS = 2048 / (4 * RINGS_PER_SLICE);    // descriptor share of a ring
    localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'd4, 8'(SLOTS), 8'(RINGS_PER_SLICE)};
    localparam logic [39:0] WINDOW = 40'h5A_8002_0000;
    localparam integer DEQ_BOUND = 6;     // request to data, in cycles

    // CLOCKS AND RESETS
    real period_ns = 0.937;
    real skew = 0.117;
    logic core_clk = 1'b0;
    logic ctl_clk_en = 1'b0;
    logic ctl_en_q = 1'b0;
    logic ctl_gate = 1'b0;
    logic [63:0] cycle = 64'd0;
    logic core_rst_n = 1'b0;
    logic ctl_rst_n = 1'b0;
    wire axil_clk = core_clk & ctl_gate;
    wire ctl_edge_next = ctl_en_q;
    longint watchdog_cycles = 400000;

    // DUT PORTS
    logic [3:0] enq_valid = 4'd0;
    logic [23:0] enq_ring = 24'd0;
    logic [255:0] enq_data = 256'd0;
    logic [3:0] deq_valid = 4'd0;
    logic [23:0] deq_ring = 24'd0;
    wire [3:0] enq_ready;
    wire [127:0] enq_full;
    wire [3:0] deq_ready;
    wire [3:0] deq_rsp_valid;
    wire [3:0] deq_rsp_empty;
    wire [23:0] deq_rsp_ring;
    wire [255:0] deq_rsp_data;
    wire [127:0] deq_avail;
    wire [19:0] scan_out;

    wire [3:0] m_axi_awid;
    wire [39:0] m_axi_awaddr;
    wire [7:0] m_axi_awlen;
    wire [2:0] m_axi_awsize;
    wire [1:0] m_axi_awburst;
    wire m_axi_awvalid;
    wire m_axi_awready;
    wire [127:0] m_axi_wdata;
    wire [15:0] m_axi_wstrb;
    wire m_axi_wlast;
    wire m_axi_wvalid;
    wire m_axi_wready;
    wire [3:0] m_axi_bid;
    wire [1:0] m_axi_bresp;
    wire m_axi_bvalid;
    wire m_axi_bready;
    wire [3:0] m_axi_arid;
    wire [39:0] m_axi_araddr;
    wire [7:0] m_axi_arlen;
    wire [2:0] m_axi_arsize;
    wire [1:0] m_axi_arburst;
    wire m_axi_arvalid;
    wire m_axi_arready;
    wire [3:0] m_axi_rid;
    wire [127:0] m_axi_rdata;
    wire [1:0] m_axi_rresp;
    wire m_axi_rlast;
    wire m_axi_rvalid;
    wire m_axi_rready;

    logic [15:0] s_axil_awaddr = 16'd0;
    logic s_axil_awvalid = 1'b0;
    wire s_axil_awready;
    logic [31:0] s_axil_wdata = 32'd0;
    logic [3:0] s_axil_wstrb = 4'd0;
    logic s_axil_wvalid = 1'b0;
    wire s_axil_wready;
    wire [1:0] s_axil_bresp;
    wire s_axil_bvalid;
    logic s_axil_bready = 1'b0;
    logic [15:0] s_axil_araddr = 16'd0;
    logic s_axil_arvalid = 1'b0;
    wire s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0] s_axil_rresp;
    wire s_axil_rvalid;
    logic s_axil_rready = 1'b0;

    wire alarm_pointer;
    wire alarm_ecc_corrected;
    wire alarm_ecc_uncorrectable;
    wire alarm_overflow;
    wire alarm_bus_error;
    wire [4:0] alarms = {alarm_bus_error, alarm_overflow, alarm_ecc_uncorrectable, alarm_ecc_corrected, alarm_pointer};

    vqm_top dut (
        .core_clk                (core_clk),
        .ctl_clk_en              (ctl_clk_en),
        .core_rst_n              (core_rst_n),
        .ctl_rst_n               (ctl_rst_n),
        .test_mode               (1'b0),
        .scan_en                 (1'b0),
        .scan_in                 (20'd0),
        .scan_out                (scan_out),
        .enq_valid               (enq_valid),
        .enq_ready               (enq_ready),
        .enq_ring                (enq_ring),
        .enq_data                (enq_data),
        .enq_full                (enq_full),
        .deq_valid               (deq_valid),
        .deq_ready               (deq_ready),
        .deq_ring                (deq_ring),
        .deq_rsp_valid           (deq_rsp_valid),
        .deq_rsp_empty           (deq_rsp_empty),
        .deq_rsp_ring            (deq_rsp_ring),
        .deq_rsp_data            (deq_rsp_data),
        .deq_avail               (deq_avail),
        .m_axi_awid              (m_axi_awid),
        .m_axi_awaddr            (m_axi_awaddr),
        .m_axi_awlen             (m_axi_awlen),
        .m_axi_awsize            (m_axi_awsize),
        .m_axi_awburst           (m_axi_awburst),
        .m_axi_awvalid           (m_axi_awvalid),
        .m_axi_awready           (m_axi_awready),
        .m_axi_wdata             (m_axi_wdata),
        .m_axi_wstrb             (m_axi_wstrb),
        .m_axi_wlast             (m_axi_wlast),
        .m_axi_wvalid            (m_axi_wvalid),
        .m_axi_wready            (m_axi_wready),
        .m_axi_bid               (m_axi_bid),
        .m_axi_bresp             (m_axi_bresp),
        .m_axi_bvalid            (m_axi_bvalid),
        .m_axi_bready            (m_axi_bready),
        .m_axi_arid              (m_axi_arid),
        .m_axi_araddr            (m_axi_araddr),
        .m_axi_arlen             (m_axi_arlen),
        .m_axi_arsize            (m_axi_arsize),
        .m_axi_arburst           (m_axi_arburst),
        .m_axi_arvalid           (m_axi_arvalid),
        .m_axi_arready           (m_axi_arready),
        .m_axi_rid               (m_axi_rid),
        .m_axi_rdata             (m_axi_rdata),
        .m_axi_rresp             (m_axi_rresp),
        .m_axi_rlast             (m_axi_rlast),
        .m_axi_rvalid            (m_axi_rvalid),
        .m_axi_rready            (m_axi_rready),
        .s_axil_awaddr           (s_axil_awaddr),
        .s_axil_awvalid          (s_axil_awvalid),
        .s_axil_awready          (s_axil_awready),
        .s_axil_wdata            (s_axil_wdata),
        .s_axil_wstrb            (s_axil_wstrb),
        .s_axil_wvalid           (s_axil_wvalid),
        .s_axil_wready           (s_axil_wready),
        .s_axil_bresp            (s_axil_bresp),
        .s_axil_bvalid           (s_axil_bvalid),
        .s_axil_bready           (s_axil_bready),
        .s_axil_araddr           (s_axil_araddr),
        .s_axil_arvalid          (s_axil_arvalid),
        .s_axil_arready          (s_axil_arready),
        .s_axil_rdata            (s_axil_rdata),
        .s_axil_rresp            (s_axil_rresp),
        .s_axil_rvalid           (s_axil_rvalid),
        .s_axil_rready           (s_axil_rready),
        .alarm_pointer           (alarm_pointer),
        .alarm_ecc_corrected     (alarm_ecc_corrected),
        .alarm_ecc_uncorrectable (alarm_ecc_uncorrectable),
        .alarm_overflow          (alarm_overflow),
        .alarm_bus_error         (alarm_bus_error)
    );

    // CHECKERS
    vqm_ref_model u_model (
        .core_clk        (core_clk),
        .cycle           (cycle),
        .ctl_edge_next   (ctl_edge_next),
        .core_rst_n      (core_rst_n),
        .ctl_rst_n       (ctl_rst_n),
        .enq_valid       (enq_valid),
        .enq_ready       (enq_ready),
        .enq_ring        (enq_ring),
        .enq_data        (enq_data),
        .enq_full        (enq_full),
        .deq_valid       (deq_valid),
        .deq_ready       (deq_ready),
        .deq_ring        (deq_ring),
        .deq_rsp_valid   (deq_rsp_valid),
        .deq_rsp_empty   (deq_rsp_empty),
        .deq_rsp_ring    (deq_rsp_ring),
        .deq_rsp_data    (deq_rsp_data),
        .deq_avail       (deq_avail),
        .alarms          (alarms),
        .m_axi_awaddr    (m_axi_awaddr),
        .m_axi_awvalid   (m_axi_awvalid),
        .m_axi_awready   (m_axi_awready),
        .m_axi_wdata     (m_axi_wdata),
        .m_axi_wstrb     (m_axi_wstrb),
        .m_axi_wlast     (m_axi_wlast),
        .m_axi_wvalid    (m_axi_wvalid),
        .m_axi_wready    (m_axi_wready),
        .m_axi_bresp     (m_axi_bresp),
        .m_axi_bvalid    (m_axi_bvalid),
        .m_axi_bready    (m_axi_bready),
        .m_axi_arid      (m_axi_arid),
        .m_axi_araddr    (m_axi_araddr),
        .m_axi_arvalid   (m_axi_arvalid),
        .m_axi_arready   (m_axi_arready),
        .m_axi_rid       (m_axi_rid),
        .m_axi_rdata     (m_axi_rdata),
        .m_axi_rresp     (m_axi_rresp),
        .m_axi_rlast     (m_axi_rlast),
        .m_axi_rvalid    (m_axi_rvalid),
        .m_axi_rready    (m_axi_rready),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready)
    );

    vqm_axi_dram u_dram (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .ctl_rst_n  (ctl_rst_n),
        .awid       (m_axi_awid),
        .awaddr     (m_axi_awaddr),
        .awlen      (m_axi_awlen),
        .awvalid    (m_axi_awvalid),
        .awready    (m_axi_awready),
        .wdata      (m_axi_wdata),
        .wstrb      (m_axi_wstrb),
        .wlast      (m_axi_wlast),
        .wvalid     (m_axi_wvalid),
        .wready     (m_axi_wready),
        .bid        (m_axi_bid),
        .bresp      (m_axi_bresp),
        .bvalid     (m_axi_bvalid),
        .bready     (m_axi_bready),
        .arid       (m_axi_arid),
        .araddr     (m_axi_araddr),
        .arlen      (m_axi_arlen),
        .arvalid    (m_axi_arvalid),
        .arready    (m_axi_arready),
        .rid        (m_axi_rid),
        .rdata      (m_axi_rdata),
        .rresp      (m_axi_rresp),
        .rlast      (m_axi_rlast),
        .rvalid     (m_axi_rvalid),
        .rready     (m_axi_rready)
    );

    vqm_axi_monitor u_axi_monitor (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .ctl_rst_n  (ctl_rst_n),
        .core_ready (|{enq_ready, deq_ready}),
        .awid       (m_axi_awid),
        .awaddr     (m_axi_awaddr),
        .awlen      (m_axi_awlen),
        .awsize     (m_axi_awsize),
        .awburst    (m_axi_awburst),
        .awvalid    (m_axi_awvalid),
        .awready    (m_axi_awready),
        .wdata      (m_axi_wdata),
        .wstrb      (m_axi_wstrb),
        .wlast      (m_axi_wlast),
        .wvalid     (m_axi_wvalid),
        .wready     (m_axi_wready),
        .bid        (m_axi_bid),
        .bresp      (m_axi_bresp),
        .bvalid     (m_axi_bvalid),
        .bready     (m_axi_bready),
        .arid       (m_axi_arid),
        .araddr     (m_axi_araddr),
        .arlen      (m_axi_arlen),
        .arsize     (m_axi_arsize),
        .arburst    (m_axi_arburst),
        .arvalid    (m_axi_arvalid),
        .arready    (m_axi_arready),
        .rid        (m_axi_rid),
        .rdata      (m_axi_rdata),
        .rresp      (m_axi_rresp),
        .rlast      (m_axi_rlast),
        .rvalid     (m_axi_rvalid),
        .rready     (m_axi_rready)
    );

    vqm_axil_monitor u_axil_monitor (
        .core_clk      (core_clk),
        .ctl_edge_next (ctl_edge_next),
        .core_rst_n    (core_rst_n),
        .ctl_rst_n     (ctl_rst_n),
        .axi_idle      (u_axi_monitor.outstanding() == 0),
        .awaddr        (s_axil_awaddr),
        .awvalid       (s_axil_awvalid),
        .awready       (s_axil_awready),
        .wdata         (s_axil_wdata),
        .wstrb         (s_axil_wstrb),
        .wvalid        (s_axil_wvalid),
        .wready        (s_axil_wready),
        .bresp         (s_axil_bresp),
        .bvalid        (s_axil_bvalid),
        .bready        (s_axil_bready),
        .araddr        (s_axil_araddr),
        .arvalid       (s_axil_arvalid),
        .arready       (s_axil_arready),
        .rdata         (s_axil_rdata),
        .rresp         (s_axil_rresp),
        .rvalid        (s_axil_rvalid),
        .rready        (s_axil_rready)
    );

    // CLOCK GENERATION
    // ctl_clk_en toggles after every core_clk edge, as the system clock
    // controller drives it; the bench keeps its own copy of the divider so its
    // AXI4-Lite manager runs on the edges where the block's ctl_clk rises.
    initial begin
        real high_ns;
        real low_ns;
        void'($value$plusargs("period_ns=%f", period_ns));
        skew = period_ns / 8.0;
        high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
        low_ns = period_ns - high_ns;
        forever begin
            #(low_ns);
            core_clk = 1'b1;
            #(high_ns);
            core_clk = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        ctl_en_q <= ctl_clk_en;
    end

    always @(posedge core_clk) begin
        #(skew);
        ctl_clk_en = !ctl_clk_en;
    end

    always_latch begin
        if (!core_clk)
            ctl_gate = ctl_en_q;
    end

    // WATCHDOG
    always @(negedge core_clk) begin
        if (cycle > watchdog_cycles) begin
            $display("BENCH FAIL");
            $error("watchdog: run %s still going after %0d cycles", test_name, cycle);
            $finish;
        end
    end

    // ERROR HANDLING
    string test_name = "full_load";
    string case_name = "";
    int errors = 0;
    int case_errors = 0;
    logic [31:0] seed = 32'd1;

    function automatic void fail(input string msg);
        errors++;
        $error("%s%s cycle %0d: %s", test_name, (case_name == "") ? "" : {"/", case_name}, cycle, msg);
    endfunction

    function automatic int total_errors();
        return errors + u_model.errors + u_dram.errors + u_axi_monitor.errors + u_axil_monitor.errors;
    endfunction

    function automatic int unsigned random();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed;
    endfunction

    function automatic int unsigned urange(input int lo, input int hi);
        return lo + random() % (hi - lo + 1);
    endfunction

    task automatic step(input int n = 1);
        repeat (n) @(posedge core_clk);
        #(skew);
    endtask

    task automatic begin_case(input string name);
        case_name = name;
        case_errors = total_errors();
        $display("CASE %s START cycle %0d", name, cycle);
    endtask

    task automatic end_case();
        if (total_errors() == case_errors)
            $display("CASE %s PASS", case_name);
        else
            $display("CASE %s FAIL", case_name);
        case_name = "";
    endtask

    // FABRIC SIDE OF THE NORTH PORTS
    typedef struct packed {
        logic [5:0]  ring;
        logic [63:0] data;
        logic        obey;
    } enq_req_t;

    bit enq_auto [4];
    bit deq_auto [4];
    int enq_percent [4];
    int deq_percent [4];
    int ring_lo [4];
    int ring_hi [4];
    int backlog [4];
    int deq_fallback [4];          // 0 none, 1 rings holding words, 2 any ring
    bit lockstep [4];
    bit random_choice [4];         // rings chosen at random, a request kept until taken
    int enq_next [4];
    int deq_next [4];
    longint last_deq [RINGS];
    logic [24:0] seq [RINGS];
    enq_req_t enq_fifo [4][$];
    bit chase [4];                 // enqueue chase_req behind ring 0's dequeue
    bit chase_wait [4];
    bit chase_sent [4];
    logic [3:0] deq_ready_prev = 4'd0;
    enq_req_t chase_req [4];
    logic [5:0] deq_fifo [4][$];
    bit enq_from_fifo [4];
    bit deq_from_fifo [4];

    logic [3:0] seen_enq_ready = 4'd0;
    logic [3:0] seen_deq_ready = 4'd0;
    logic [127:0] seen_enq_full = {128{1'b1}};
    logic [127:0] seen_deq_avail = 128'd0;

    function automatic logic [63:0] make_data(input int g);
        seq[g]++;
        return {g[6:0], seq[g], random()};
    endfunction

    function automatic void fabric_stop();
        for (int s = 0; s < 4; s++) begin
            enq_auto[s] = 0;
            deq_auto[s] = 0;
            lockstep[s] = 0;
            random_choice[s] = 0;
            enq_fifo[s].delete();
            deq_fifo[s].delete();
        end
    endfunction

    function automatic void fabric_auto(input int s, input int lo, input int hi, input int enq_pct, input int deq_pct,
                                        input int depth, input int fallback);
        ring_lo[s] = lo;
        ring_hi[s] = hi;
        enq_percent[s] = enq_pct;
        deq_percent[s] = deq_pct;
        backlog[s] = depth;
        deq_fallback[s] = fallback;
        enq_auto[s] = enq_pct > 0;
        deq_auto[s] = deq_pct > 0;
    endfunction

    function automatic void queue_enq(input int s, input int r, input bit obey = 0);
        enq_req_t e;
        e.ring = r;
        e.data = make_data(s * 32 + (r % 32));
        e.obey = obey;
        enq_fifo[s].push_back(e);
    endfunction

    function automatic void queue_deq(input int s, input int r);
        deq_fifo[s].push_back(r);
    endfunction

    initial begin
        for (int s = 0; s < 4; s++) begin
            enq_auto[s] = 0;
            deq_auto[s] = 0;
            lockstep[s] = 0;
            random_choice[s] = 0;
            chase[s] = 0;
            chase_wait[s] = 0;
            enq_next[s] = 0;
            deq_next[s] = 0;
            enq_from_fifo[s] = 0;
            deq_from_fifo[s] = 0;
            ring_lo[s] = 0;
            ring_hi[s] = 0;
            backlog[s] = 0;
            deq_fallback[s] = 0;
        end
        for (int g = 0; g < RINGS; g++) begin
            last_deq[g] = 0;
            seq[g] = 0;
        end
    end

    always @(negedge core_clk) begin
        seen_enq_ready = enq_ready;
        seen_deq_ready = deq_ready;
        seen_enq_full = enq_full;
        seen_deq_avail = deq_avail;
    end

    // FABRIC PROBE
    // Why slice 0 had no enqueue or no dequeue in a cycle of the steady window,
    // from what the fabric saw when it chose
    typedef struct {
        longint enq_refused;       // offered with enq_ready low
        longint enq_full;          // every ring below its backlog had enq_full
        longint enq_backlog;       // every ring without enq_full was at its backlog
        longint deq_refused;
        longint deq_no_avail;      // no ring with deq_avail and words
        longint deq_spacing;       // rings with deq_avail, each dequeued in the last 3 cycles
        longint deq_fallback;      // sent to a ring without deq_avail
    } probe_t;

    probe_t probe;
    int stall_run;                 // cycles in the current stretch of deq_ready low
    int stall_stretches [1:9];     // stretches by length, 9 for 9 or more
    longint stall_starts [$];

    function automatic void probe_clear();
        probe = '{default: 0};
        stall_run = 0;
        stall_stretches = '{default: 0};
        stall_starts.delete();
    endfunction

    function automatic void probe_stall(input bit stalled);
        if (stalled) begin
            if (stall_run == 0 && stall_starts.size() < 8)
                stall_starts.push_back(cycle);
            stall_run++;
        end else if (stall_run > 0) begin
            stall_stretches[(stall_run > 9) ? 9 : stall_run]++;
            stall_run = 0;
        end
    endfunction

    // Some ring below its backlog (enqueue), or with deq_avail and words (dequeue)
    function automatic bit probe_any(input int s, input bit deq);
        int g;
        for (int r = ring_lo[s]; r <= ring_hi[s]; r++) begin
            g = s * 32 + r;
            if (deq ? seen_deq_avail[g] && u_model.words(g) > 0 : u_model.words(g) < backlog[s])
                return 1;
        end
        return 0;
    endfunction

    function automatic int pick_enq(input int s);
        int n;
        int r;
        int g;
        int choices [$];
        n = ring_hi[s] - ring_lo[s] + 1;
        if (random_choice[s]) begin
            for (r = ring_lo[s]; r <= ring_hi[s]; r++)
                if (!seen_enq_full[s * 32 + r] && u_model.words(s * 32 + r) < backlog[s])
                    choices.push_back(r);
            return (choices.size() == 0) ? -1 : choices[random() % choices.size()];
        end
        for (int i = 0; i < n; i++) begin
            r = ring_lo[s] + (enq_next[s] + i) % n;
            g = s * 32 + r;
            if (!seen_enq_full[g] && u_model.words(g) < backlog[s]) begin
                enq_next[s] = (r - ring_lo[s] + 1) % n;
                return r;
            end
        end
        return -1;
    endfunction

    function automatic int pick_deq(input int s);
        int n;
        int r;
        int g;
        int choices [$];
        n = ring_hi[s] - ring_lo[s] + 1;
        if (random_choice[s]) begin
            for (r = ring_lo[s]; r <= ring_hi[s]; r++)
                if (seen_deq_avail[s * 32 + r])
                    choices.push_back(r);
            return (choices.size() == 0) ? -1 : choices[random() % choices.size()];
        end
        for (int i = 0; i < n; i++) begin
            r = ring_lo[s] + (deq_next[s] + i) % n;
            g = s * 32 + r;
            if (seen_deq_avail[g] && cycle - last_deq[g] > 3 && u_model.words(g) > 0) begin
                deq_next[s] = (r - ring_lo[s] + 1) % n;
                return r;
            end
        end
        if (s == 0 && u_model.count_on) begin
            if (probe_any(s, 1))
                probe.deq_spacing++;
            else
                probe.deq_no_avail++;
            probe.deq_fallback += deq_fallback[s] != 0;
        end
        if (deq_fallback[s] == 0)
            return -1;
        for (int i = 0; i < n; i++) begin
            r = ring_lo[s] + (deq_next[s] + i) % n;
            g = s * 32 + r;
            if (u_model.words(g) > 0 && cycle - last_deq[g] > 8) begin
                deq_next[s] = (r - ring_lo[s] + 1) % n;
                return r;
            end
        end
        if (deq_fallback[s] == 1)
            return -1;
        r = ring_lo[s] + deq_next[s];
        deq_next[s] = (deq_next[s] + 1) % n;
        return r;
    endfunction

    always @(posedge core_clk) begin
        #(skew);
        for (int s = 0; s < 4; s++)
            fabric_step(s);
    end

    // Ring 0 holds a full head area and an empty tail area when a pass starts,
    // so its enqueue is stored whichever area it goes to
    function automatic void chase_send(input int s);
        chase_wait[s] = 0;
        chase_sent[s] = 1;
        if (seen_enq_full[s * 32])
            fail($sformatf("ring 0 of slice %0d had enq_full high at its enqueue", s));
        else
            enq_fifo[s].push_front(chase_req[s]);
    endfunction

    function automatic void fabric_step(input int s);
        bit enq_x;
        bit deq_x;
        bit enq_keep;
        bit deq_keep;
        bit counted;
        int r;
        int g;
        enq_req_t e;

        enq_x = enq_valid[s] && seen_enq_ready[s] && core_rst_n;
        deq_x = deq_valid[s] && seen_deq_ready[s] && core_rst_n;
        counted = s == 0 && u_model.count_on;
        if (counted && enq_valid[s] && !seen_enq_ready[s])
            probe.enq_refused++;
        if (counted && deq_valid[s] && !seen_deq_ready[s])
            probe.deq_refused++;
        if (counted)
            probe_stall(deq_valid[s] && !seen_deq_ready[s]);
        if (enq_x && enq_from_fifo[s] && enq_fifo[s].size() > 0)
            void'(enq_fifo[s].pop_front());
        if (enq_x && lockstep[s])
            enq_next[s] = (enq_next[s] + 1) % RINGS_PER_SLICE;
        if (deq_x) begin
            if (deq_from_fifo[s] && deq_fifo[s].size() > 0)
                void'(deq_fifo[s].pop_front());
            last_deq[s * 32 + deq_ring[6 * s +: 6] % 32] = cycle;
            if (lockstep[s])
                deq_next[s] = (deq_next[s] + 1) % RINGS_PER_SLICE;
        end

        // Ring 0's enqueue goes first once its dequeue has been taken. With
        // deq_ready high now the skid buffer is empty, and the dequeue is
        // looked up at the next edge unless the lookup stage is full, so the
        // enqueue is sent at once. Otherwise it waits for two edges in a row
        // with deq_ready high, which leave the skid buffer empty after the
        // dequeue's lookup. The head of the queue may be replaced here because
        // it was either taken or refused at the last edge.
        if (chase_wait[s] && deq_ready_prev[s] && deq_ready[s])
            chase_send(s);
        if (deq_x && chase[s] && deq_from_fifo[s] && deq_ring[6 * s +: 6] == 0) begin
            chase[s] = 0;
            if (deq_ready[s])
                chase_send(s);
            else
                chase_wait[s] = 1;
        end
        deq_ready_prev[s] = deq_ready[s];

        // A random fabric keeps a request that was not taken, and an enqueue only
        // while its ring's enq_full stays low
        enq_keep = random_choice[s] && enq_auto[s] && enq_valid[s] && !enq_x && !enq_from_fifo[s]
                   && !seen_enq_full[s * 32 + enq_ring[6 * s +: 6] % 32];
        deq_keep = random_choice[s] && deq_auto[s] && deq_valid[s] && !deq_x && !deq_from_fifo[s];

        // Next enqueue
        enq_valid[s] = 0;
        enq_from_fifo[s] = 0;
        if (enq_fifo[s].size() > 0) begin
            e = enq_fifo[s][0];
            if (!e.obey || !seen_enq_full[s * 32 + e.ring % 32]) begin
                enq_valid[s] = 1;
                enq_ring[6 * s +: 6] = e.ring;
                enq_data[64 * s +: 64] = e.data;
                enq_from_fifo[s] = 1;
            end
        end else if (lockstep[s]) begin
            enq_valid[s] = 1;
            enq_ring[6 * s +: 6] = enq_next[s];
            enq_data[64 * s +: 64] = make_data(s * 32 + enq_next[s]);
        end else if (enq_keep) begin
            enq_valid[s] = 1;
        end else if (enq_auto[s] && (enq_percent[s] >= 100 || random() % 100 < enq_percent[s])) begin
            r = pick_enq(s);
            if (r >= 0) begin
                enq_valid[s] = 1;
                enq_ring[6 * s +: 6] = r;
                enq_data[64 * s +: 64] = make_data(s * 32 + r);
            end else if (counted && probe_any(s, 0)) begin
                probe.enq_full++;
            end else if (counted) begin
                probe.enq_backlog++;
            end
        end

        // Next dequeue
        deq_valid[s] = 0;
        deq_from_fifo[s] = 0;
        if (deq_fifo[s].size() > 0) begin
            deq_valid[s] = 1;
            deq_ring[6 * s +: 6] = deq_fifo[s][0];
            deq_from_fifo[s] = 1;
        end else if (lockstep[s]) begin
            deq_valid[s] = 1;
            deq_ring[6 * s +: 6] = deq_next[s];
        end else if (deq_keep) begin
            deq_valid[s] = 1;
        end else if (deq_auto[s] && (deq_percent[s] >= 100 || random() % 100 < deq_percent[s])) begin
            r = pick_deq(s);
            if (r >= 0) begin
                deq_valid[s] = 1;
                deq_ring[6 * s +: 6] = r;
            end
        end
    endfunction

    task automatic wait_fifos_empty(input int limit = 20000);
        int n;
        n = 0;
        while (n < limit) begin
            if (enq_fifo[0].size() + enq_fifo[1].size() + enq_fifo[2].size() + enq_fifo[3].size()
                + deq_fifo[0].size() + deq_fifo[1].size() + deq_fifo[2].size() + deq_fifo[3].size() == 0
                && u_model.pending_count(0) + u_model.pending_count(1) + u_model.pending_count(2)
                   + u_model.pending_count(3) == 0)
                break;
            step();
            n++;
        end
        if (n == limit)
            fail("queued requests were not all served");
    endtask

    // AXI4-LITE MANAGER
    logic seen_awready = 0;
    logic seen_wready = 0;
    logic seen_bvalid = 0;
    logic [1:0] seen_bresp = 0;
    logic seen_arready = 0;
    logic seen_rvalid = 0;
    logic [31:0] seen_rdata = 0;
    logic [1:0] seen_rresp = 0;
    int lite_timeout = 400;
    int lite_cycles = 0;          // ctl_clk cycles taken by the last access

    always @(negedge core_clk) begin
        if (ctl_edge_next) begin
            seen_awready = s_axil_awready;
            seen_wready = s_axil_wready;
            seen_bvalid = s_axil_bvalid;
            seen_bresp = s_axil_bresp;
            seen_arready = s_axil_arready;
            seen_rvalid = s_axil_rvalid;
            seen_rdata = s_axil_rdata;
            seen_rresp = s_axil_rresp;
        end
    end

    task automatic lite_step();
        @(posedge axil_clk);
        #(skew);
    endtask

    function automatic void lite_idle();
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_bready = 0;
        s_axil_arvalid = 0;
        s_axil_rready = 0;
    endfunction

    // Returns 0 when a ctl_clk reset abandoned the access
    task automatic lite_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output logic [1:0] resp, output bit done);
        bit aw_done;
        bit w_done;
        done = 0;
        resp = 2'bxx;
        lite_step();
        s_axil_awaddr = addr;
        s_axil_awvalid = 1;
        s_axil_wdata = data;
        s_axil_wstrb = strb;
        s_axil_wvalid = 1;
        s_axil_bready = 1;
        aw_done = 0;
        w_done = 0;
        lite_cycles = 0;
        while (!done) begin
            lite_step();
            lite_cycles++;
            if (!ctl_rst_n) begin
                lite_idle();
                return;
            end
            if (s_axil_awvalid && seen_awready) begin
                aw_done = 1;
                s_axil_awvalid = 0;
            end
            if (s_axil_wvalid && seen_wready) begin
                w_done = 1;
                s_axil_wvalid = 0;
            end
            if (seen_bvalid && s_axil_bready && aw_done && w_done) begin
                resp = seen_bresp;
                s_axil_bready = 0;
                done = 1;
            end
            if (lite_cycles > lite_timeout) begin
                fail($sformatf("register write to %04h not answered", addr));
                lite_idle();
                return;
            end
        end
    endtask

    task automatic lite_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                             output bit done);
        bit ar_done;
        done = 0;
        resp = 2'bxx;
        data = 32'hx;
        lite_step();
        s_axil_araddr = addr;
        s_axil_arvalid = 1;
        s_axil_rready = 1;
        ar_done = 0;
        lite_cycles = 0;
        while (!done) begin
            lite_step();
            lite_cycles++;
            if (!ctl_rst_n) begin
                lite_idle();
                return;
            end
            if (s_axil_arvalid && seen_arready) begin
                ar_done = 1;
                s_axil_arvalid = 0;
            end
            if (seen_rvalid && s_axil_rready && ar_done) begin
                data = seen_rdata;
                resp = seen_rresp;
                s_axil_rready = 0;
                done = 1;
            end
            if (lite_cycles > lite_timeout) begin
                fail($sformatf("register read of %04h not answered", addr));
                lite_idle();
                return;
            end
        end
    endtask

    task automatic wr(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expect_resp = OKAY);
        logic [1:0] resp;
        bit done;
        lite_write(addr, data, 4'hF, resp, done);
        if (done && resp !== expect_resp)
            fail($sformatf("write of %08h to %04h answered %0d, expected %0d", data, addr, resp, expect_resp));
    endtask

    // Accesses back to back: each channel's next VALID in the cycle after its
    // last handshake
    function automatic bit lite_advance(ref logic valid, input logic ready, ref int sent, input int count);
        if (!(valid && ready))
            return 0;
        sent++;
        valid = sent < count;
        return valid;
    endfunction

    // Writes back to back with BREADY high, each to be answered OKAY
    task automatic wr_batch(input logic [15:0] addr [$], input logic [31:0] data [$]);
        int aw_sent;
        int w_sent;
        int answered;
        int n;
        lite_step();
        s_axil_bready = 1;
        s_axil_awaddr = addr[0];
        s_axil_wdata = data[0];
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        aw_sent = 0;
        w_sent = 0;
        answered = 0;
        n = 0;
        while (answered < addr.size() && n < addr.size() * lite_timeout) begin
            lite_step();
            n++;
            if (lite_advance(s_axil_awvalid, seen_awready, aw_sent, addr.size()))
                s_axil_awaddr = addr[aw_sent];
            if (lite_advance(s_axil_wvalid, seen_wready, w_sent, addr.size()))
                s_axil_wdata = data[w_sent];
            if (seen_bvalid) begin
                if (seen_bresp != OKAY)
                    fail($sformatf("write of %08h to %04h answered %0d", data[answered], addr[answered], seen_bresp));
                answered++;
            end
        end
        lite_idle();
        if (answered < addr.size())
            fail($sformatf("%0d of %0d register writes sent back to back were answered", answered, addr.size()));
    endtask

    task automatic rd(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
        logic [1:0] resp;
        bit done;
        lite_read(addr, data, resp, done);
        if (done && resp !== expect_resp)
            fail($sformatf("read of %04h answered %0d, expected %0d", addr, resp, expect_resp));
    endtask

    task automatic rd_check(input logic [15:0] addr, input logic [31:0] expect_data, input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        rd(addr, data);
        if ((data & mask) !== (expect_data & mask))
            fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", addr, data, expect_data, mask));
    endtask

    function automatic logic [15:0] ring_reg(input int g, input int offset);
        return 16'h1000 + 16'h20 * g + offset;
    endfunction

    // Slice s owns 512 segments of the window, and its ring r the SLOTS from SLOTS * r
    function automatic logic [39:0] segment_address(input int g, input int slot);
        return WINDOW + 64 * (512 * (g / 32) + SLOTS * (g % 32) + slot);
    endfunction

    // CONFIGURATION
    int cfg_base [RINGS];
    int cfg_size [RINGS];
    int cfg_split [RINGS];
    int cfg_hwm [RINGS];
    int cfg_lwm [RINGS];

    function automatic void forget_config();
        for (int g = 0; g < RINGS; g++) begin
            cfg_base[g] = 0;
            cfg_size[g] = 0;
            cfg_split[g] = 0;
            cfg_hwm[g] = 0;
            cfg_lwm[g] = 0;
        end
    endfunction

    // After a core reset every register is 0, so only changed fields are written
    task automatic ring_config(input int g, input int base, input int size, input int split, input int hwm, input int lwm);
        if (hwm != cfg_hwm[g])
            wr(ring_reg(g, R_HWM), hwm);
        if (lwm != cfg_lwm[g])
            wr(ring_reg(g, R_LWM), lwm);
        if (split != cfg_split[g])
            wr(ring_reg(g, R_SPLIT), split);
        if (base != cfg_base[g])
            wr(ring_reg(g, R_BASE), base);
        wr(ring_reg(g, R_SIZE), size);
        cfg_base[g] = base;
        cfg_size[g] = size;
        cfg_split[g] = split;
        cfg_hwm[g] = hwm;
        cfg_lwm[g] = lwm;
    endtask

    task automatic set_engine(input bit spill, input bit fill);
        wr(ENGINE_CTRL, {30'd0, fill, spill});
    endtask

    task automatic set_window();
        wr(SPILL_BASE_LO, WINDOW[31:0]);
        wr(SPILL_BASE_HI, {24'd0, WINDOW[39:32]});
    endtask

    // Rings lo..hi of a slice, each SIZE words from word SIZE * r
    task automatic config_slice(input int s, input int lo, input int hi, input int size, input int split,
                                input int hwm, input int lwm);
        for (int r = lo; r <= hi; r++)
            ring_config(s * 32 + r, r * size, size, split, hwm, lwm);
    endtask

    task automatic clear_alarms(input logic [4:0] mask);
        wr(ALARM_STATUS, {27'd0, mask});
    endtask

    // RESETS
    task automatic wait_core_ready(input int limit = 5000);
        int n;
        n = 0;
        while (!(enq_ready == 4'hF && deq_ready == 4'hF) && n < limit) begin
            step();
            n++;
        end
        if (n >= limit)
            fail("core side did not leave reset");
    endtask

    task automatic power_up();
        core_rst_n = 0;
        ctl_rst_n = 0;
        step(16);
        core_rst_n = 1;
        ctl_rst_n = 1;
        forget_config();
        wait_core_ready();
        step(4);
    endtask

    task automatic core_reset(input int length = 16);
        core_rst_n = 0;
        step(length);
        core_rst_n = 1;
        forget_config();
    endtask

    task automatic both_reset(input int length = 16);
        core_rst_n = 0;
        ctl_rst_n = 0;
        step(length);
        core_rst_n = 1;
        ctl_rst_n = 1;
        forget_config();
    endtask

    // Minimum ctl_clk reset, 8 ctl_clk cycles, from any core_clk position
    task automatic ctl_reset();
        ctl_rst_n = 0;
        step(16);
        ctl_rst_n = 1;
    endtask

    // DRAINING
    // Every ring is dequeued with retries until the model holds no word.
    task automatic drain_all(input int limit = 30000);
        int n;
        for (int s = 0; s < 4; s++) begin
            lockstep[s] = 0;
            enq_auto[s] = 0;
            fabric_auto(s, 0, RINGS_PER_SLICE - 1, 0, 100, 0, 1);
        end
        n = 0;
        while (u_model.total_words() > 0 && n < limit) begin
            step();
            n++;
        end
        for (int s = 0; s < 4; s++)
            deq_auto[s] = 0;
        step(12);
        if (u_model.total_words() > 0) begin
            for (int g = 0; g < RINGS; g++)
                if (u_model.words(g) > 0)
                    $display("ring %0d still holds %0d words (%0d segments, held %0d)", g, u_model.words(g),
                             u_model.segments(g), u_model.held(g));
            fail($sformatf("rings not drained after %0d cycles: %0d words left", limit, u_model.total_words()));
        end
        for (int s = 0; s < 4; s++)
            if (u_model.pending_count(s) != 0)
                fail($sformatf("slice %0d has %0d dequeues unanswered", s, u_model.pending_count(s)));
    endtask

    function automatic void dram_setup(input int ready_pct, input int dmin, input int dmax);
        u_dram.ready_percent = ready_pct;
        u_dram.delay_min = dmin;
        u_dram.delay_max = dmax;
    endfunction

    // FIGURES
    real window_start;
    real window_end;

    task automatic measure(input int cycles);
        u_model.clear_counts();
        u_model.count_on = 1;
        window_start = $realtime;
        step(cycles);
        window_end = $realtime;
        u_model.count_on = 0;
    endtask

    function automatic real lowest_rate(input bit enq, input int cycles);
        real lowest;
        real rate;
        lowest = 1.0e9;
        for (int s = 0; s < 4; s++) begin
            rate = (enq ? u_model.enq_count[s] : u_model.deq_count[s]) * 1.0 / cycles;
            if (rate < lowest)
                lowest = rate;
        end
        return lowest;
    endfunction

    task automatic figure(input string name, input real value);
        $display("FIGURE %s %0.3f", name, value);
    endtask

    typedef struct packed {
        logic [5:0]  ring;
        logic        empty;
        logic [63:0] data;
        logic [63:0] t_req;
        logic [63:0] t_rsp;
    } rsp_t;

    // STEADY WINDOW
    // The counts of every slice are recorded in each cycle of a stretch of
    // traffic. The window of a slice is the earliest stretch of at least the
    // minimum length that starts and ends with the slice holding the same
    // number of words (on chip and in DRAM, over all its rings), so its
    // enqueued and dequeued words are equal, or the whole stretch when asked.
    typedef struct {
        longint cycles;
        longint enq;               // words stored
        longint deq;               // answers that carry a word
        longint transfers;         // dequeue transfers
        longint spill;
        longint fill;
        int away_start;            // words in DRAM or on their way back
        int away_end;
        longint enq_ready_low;     // cycles
        longint deq_ready_low;
        longint late;              // answers later than DEQ_BOUND
        int longest;               // request to answer, in cycles
        real start_ns;
        real end_ns;
    } window_t;

    typedef struct {
        int held;
        int away;
        longint enq;
        longint deq;
        longint transfers;
        longint spill;
        longint fill;
        longint enq_ready_low;
        longint deq_ready_low;
        longint late;
        int longest;               // of the answers in this cycle
        probe_t probe;
        real ns;
    } sample_t;

    window_t win [4];
    longint ready_low [2][4];      // cycles with enq_ready, deq_ready low
    longint late_answers [4];
    int longest_now [4];

    function automatic longint bank_accesses(input int s);
        return win[s].enq + win[s].deq + win[s].spill + win[s].fill;
    endfunction

    function automatic real per_cycle(input int s, input longint count);
        return count * 1.0 / win[s].cycles;
    endfunction

    function automatic sample_t sample(input int s);
        sample_t x;
        x.held = u_model.slice_words(s);
        x.away = u_model.slice_words_away(s);
        x.enq = u_model.enq_words[s];
        x.deq = u_model.word_count[s];
        x.transfers = u_model.deq_count[s];
        x.spill = u_model.spill_words[s];
        x.fill = u_model.fill_words[s];
        x.enq_ready_low = ready_low[0][s];
        x.deq_ready_low = ready_low[1][s];
        x.late = late_answers[s];
        x.longest = longest_now[s];
        x.probe = probe;
        x.ns = $realtime;
        return x;
    endfunction

    task automatic steady_window(input int min_cycles, input int span, input bit whole = 0);
        sample_t trace [4][$];
        sample_t first;
        sample_t last;
        int start;
        int stop;
        rsp_t rsp;
        u_model.clear_counts();
        u_model.count_on = 1;
        u_model.rsp_clear();
        u_model.log_on = 1;
        probe_clear();
        for (int s = 0; s < 4; s++) begin
            ready_low[0][s] = 0;
            ready_low[1][s] = 0;
            late_answers[s] = 0;
            longest_now[s] = 0;
        end
        for (int s = 0; s < 4; s++)
            trace[s].push_back(sample(s));
        for (int n = 0; n < span; n++) begin
            step();
            for (int s = 0; s < 4; s++) begin
                ready_low[0][s] += !enq_ready[s];
                ready_low[1][s] += !deq_ready[s];
                longest_now[s] = 0;
                while (u_model.rsp_pop(s, rsp)) begin
                    if (rsp.t_rsp - rsp.t_req > longest_now[s])
                        longest_now[s] = rsp.t_rsp - rsp.t_req;
                    late_answers[s] += rsp.t_rsp - rsp.t_req > DEQ_BOUND;
                end
                trace[s].push_back(sample(s));
            end
        end
        u_model.count_on = 0;
        u_model.log_on = 0;
        $write("slice 0 trace, stretches of deq_ready low by length 1 to 9 or more:");
        for (int k = 1; k <= 9; k++)
            $write(" %0d", stall_stretches[k]);
        $write("; the first start at cycles");
        foreach (stall_starts[k])
            $write(" %0d", stall_starts[k]);
        $display("");

        for (int s = 0; s < 4; s++) begin
            start = -1;
            stop = -1;
            if (whole) begin
                start = 0;
                stop = span;
            end else begin
                for (int i = 0; i + min_cycles <= span && start < 0; i++)
                    for (int j = i + min_cycles; j <= span && start < 0; j++)
                        if (trace[s][j].held == trace[s][i].held) begin
                            start = i;
                            stop = j;
                        end
            end
            if (start < 0) begin
                fail($sformatf("slice %0d never held the same words %0d cycles apart in %0d cycles (%0d to %0d words)", s,
                               min_cycles, span, trace[s][0].held, trace[s][span].held));
                start = 0;
                stop = span;
            end
            first = trace[s][start];
            last = trace[s][stop];
            win[s].cycles = stop - start;
            win[s].enq = last.enq - first.enq;
            win[s].deq = last.deq - first.deq;
            win[s].transfers = last.transfers - first.transfers;
            win[s].spill = last.spill - first.spill;
            win[s].fill = last.fill - first.fill;
            win[s].away_start = first.away;
            win[s].away_end = last.away;
            win[s].enq_ready_low = last.enq_ready_low - first.enq_ready_low;
            win[s].deq_ready_low = last.deq_ready_low - first.deq_ready_low;
            win[s].late = last.late - first.late;
            win[s].longest = 0;
            for (int i = start + 1; i <= stop; i++)
                if (trace[s][i].longest > win[s].longest)
                    win[s].longest = trace[s][i].longest;
            win[s].start_ns = first.ns;
            win[s].end_ns = last.ns;

            // Word ledger: what the counts say left the chip must be what the model
            // holds in DRAM, and the accesses are the four word counts
            $display("slice %0d window: cycles %0d to %0d of %0d, %0d to %0d words held, %0d enqueued, %0d dequeued (%0d transfers, %0d empty), %0d spilled, %0d filled, %0d bank accesses",
                     s, start, stop, span, first.held, last.held, win[s].enq, win[s].deq, win[s].transfers,
                     win[s].transfers - win[s].deq, win[s].spill, win[s].fill, bank_accesses(s));
            if (s == 0)
                $display("slice 0 window, cycles without an enqueue: %0d with enq_ready low, %0d with enq_full on every ring below its backlog, %0d with every other ring at its backlog; without a dequeue: %0d with deq_ready low; dequeues choosing: %0d with no ring showing deq_avail, %0d with only rings dequeued in the last 3 cycles, %0d sent to a ring without deq_avail",
                         last.probe.enq_refused - first.probe.enq_refused, last.probe.enq_full - first.probe.enq_full,
                         last.probe.enq_backlog - first.probe.enq_backlog, last.probe.deq_refused - first.probe.deq_refused,
                         last.probe.deq_no_avail - first.probe.deq_no_avail, last.probe.deq_spacing - first.probe.deq_spacing,
                         last.probe.deq_fallback - first.probe.deq_fallback);
            if (win[s].enq - win[s].deq != last.held - first.held)
                fail($sformatf("slice %0d went from %0d to %0d words with %0d enqueued and %0d dequeued", s, first.held,
                               last.held, win[s].enq, win[s].deq));
            if (win[s].spill - win[s].fill != win[s].away_end - win[s].away_start)
                fail($sformatf("slice %0d word counts do not add up: %0d spilled and %0d filled, but its words in DRAM went from %0d to %0d",
                               s, win[s].spill, win[s].fill, win[s].away_start, win[s].away_end));
        end
        window_start = win[0].start_ns;
        window_end = win[0].end_ns;
    endtask

    // Slice 0 streams through DRAM on rings 0 to spill_rings - 1, its other rings
    // and the other slices stay on chip, and every slice enqueues and dequeues in
    // every cycle it can. The spilling rings keep a tail area of 16 words and a
    // backlog of 16 words more than their region, so each of their words passes
    // through DRAM.
    task automatic streaming_load(input int spill_rings, input int stretch);
        dram_setup(100, 2, 6);
        set_window();
        config_slice(0, 0, spill_rings - 1, RING_SPAN, RING_SPAN - 16, 8, 8);
        if (spill_rings < RINGS_PER_SLICE)
            config_slice(0, spill_rings, RINGS_PER_SLICE - 1, RING_SPAN, RING_HALF, 1024, 0);
        for (int s = 1; s < 4; s++)
            config_slice(s, 0, RINGS_PER_SLICE - 1, RING_SPAN, RING_HALF, 1024, 0);
        set_engine(1, 1);

        // Warm-up: every ring fills to its backlog, then traffic runs both ways.
        // A ring at its backlog takes an enqueue only after a dequeue, which
        // holds the words of each slice steady.
        fabric_auto(0, 0, RINGS_PER_SLICE - 1, 100, 0, RING_SPAN + 16, 0);
        for (int s = 1; s < 4; s++)
            fabric_auto(s, 0, RINGS_PER_SLICE - 1, 100, 0, RING_SPAN / 2, 0);
        settle(200, 3000);
        for (int s = 0; s < 4; s++)
            fabric_auto(s, 0, RINGS_PER_SLICE - 1, 100, 100, (s == 0) ? RING_SPAN + 16 : RING_SPAN / 2, 2);
        step(600);
        settle(stretch, 3000 + 5 * stretch);
    endtask

    // Steps until no slice has gained or lost more than 8 words in a stretch of
    // the given length
    task automatic settle(input int stretch, input int limit);
        int previous [4];
        int n;
        bit moved;
        n = 0;
        do begin
            for (int s = 0; s < 4; s++)
                previous[s] = u_model.slice_words(s);
            step(stretch);
            n += stretch;
            moved = 0;
            for (int s = 0; s < 4; s++)
                if (u_model.slice_words(s) > previous[s] + 8 || u_model.slice_words(s) + 8 < previous[s])
                    moved = 1;
        end while (moved && n < limit);
        $display("slices settled after %0d more cycles: %0d, %0d, %0d and %0d words", n, u_model.slice_words(0),
                 u_model.slice_words(1), u_model.slice_words(2), u_model.slice_words(3));
    endtask

    // TEST: FULL LOAD
    // At one enqueue and one dequeue a cycle, spill and fill run at one rate s and
    // slice 0 makes 2 + 2s bank accesses a cycle. Ten of its 16 rings spill, so
    // that s can reach 0.625 where three accesses need 0.5. The load is measured
    // with the round-robin fabric, whose window is the power window, and then
    // with rings chosen at random, which puts words of consecutive requests in
    // one bank more often.
    localparam integer RANDOM_WARMUP = 1500;
    localparam integer RANDOM_SPAN = 8000;

    task automatic test_full_load();
        real lowest_enq;
        real lowest_deq;
        real bank_rate;
        real start_ns;
        real end_ns;
        int longest;

        streaming_load(5 * RINGS_PER_SLICE / 8, 200);
        steady_window(2000, 3500);
        lowest_enq = 1.0e9;
        lowest_deq = 1.0e9;
        for (int s = 0; s < 4; s++) begin
            figure($sformatf("full_load_round_robin_enq_per_cycle_s%0d", s), per_cycle(s, win[s].enq));
            figure($sformatf("full_load_round_robin_deq_per_cycle_s%0d", s), per_cycle(s, win[s].deq));
            if (per_cycle(s, win[s].enq) < lowest_enq)
                lowest_enq = per_cycle(s, win[s].enq);
            if (per_cycle(s, win[s].deq) < lowest_deq)
                lowest_deq = per_cycle(s, win[s].deq);
            if (win[s].enq == 0 || win[s].deq == 0)
                fail($sformatf("slice %0d moved no words with rings chosen in round robin", s));
        end
        $display("slice 0 sent %0.1f%% of its words through DRAM", 100.0 * win[0].spill / (win[0].enq > 0 ? win[0].enq : 1));
        if (win[0].spill == 0 || win[0].fill == 0)
            fail("no spill or fill traffic in the full-load window");
        bank_rate = per_cycle(0, bank_accesses(0));
        start_ns = window_start;
        end_ns = window_end;

        // Random ring choice, the same load. The slices' word counts drift here,
        // so the window is the whole stretch.
        for (int s = 0; s < 4; s++)
            random_choice[s] = 1;
        step(RANDOM_WARMUP);
        steady_window(RANDOM_SPAN, RANDOM_SPAN, 1);
        longest = 0;
        for (int s = 0; s < 4; s++) begin
            figure($sformatf("full_load_random_enq_per_cycle_s%0d", s), per_cycle(s, win[s].enq));
            figure($sformatf("full_load_random_deq_per_cycle_s%0d", s), per_cycle(s, win[s].deq));
            figure($sformatf("full_load_random_enq_ready_low_percent_s%0d", s), 100.0 * per_cycle(s, win[s].enq_ready_low));
            figure($sformatf("full_load_random_deq_ready_low_percent_s%0d", s), 100.0 * per_cycle(s, win[s].deq_ready_low));
            $display("slice %0d, random ring choice: %0d of %0d answers later than %0d cycles, the longest after %0d",
                     s, win[s].late, win[s].transfers, DEQ_BOUND, win[s].longest);
            if (win[s].longest > longest)
                longest = win[s].longest;
            if (per_cycle(s, win[s].enq) < lowest_enq)
                lowest_enq = per_cycle(s, win[s].enq);
            if (per_cycle(s, win[s].deq) < lowest_deq)
                lowest_deq = per_cycle(s, win[s].deq);
            if (win[s].enq == 0 || win[s].deq == 0)
                fail($sformatf("slice %0d moved no words with rings chosen at random", s));
        end
        figure("full_load_random_deq_latency_cycles", longest);
        figure("full_load_random_bank_accesses_per_cycle", per_cycle(0, bank_accesses(0)));
        if (win[0].spill == 0 || win[0].fill == 0)
            fail("no spill or fill traffic in the full-load window with rings chosen at random");

        // The goals read the lowest slice of either fabric
        figure("enq_per_cycle", lowest_enq);
        figure("deq_per_cycle", lowest_deq);
        figure("bank_accesses_per_cycle", bank_rate);
        figure("full_load_start_ns", start_ns);
        figure("full_load_end_ns", end_ns);
        fabric_stop();
        step(30);
        drain_all();
    endtask

    // TEST: STREAMING
    // Every word of slice 0 passes through DRAM: its capacity, with no goal
    task automatic test_streaming();
        // Every ring streaming refills slowly after the first dequeues, at a few
        // words in 200 cycles, so it settles over a longer stretch
        streaming_load(RINGS_PER_SLICE, 1000);
        steady_window(2000, 3500);
        figure("streaming_enq_per_cycle", per_cycle(0, win[0].enq));
        figure("streaming_deq_per_cycle", per_cycle(0, win[0].deq));
        figure("streaming_spill_per_cycle", per_cycle(0, win[0].spill));
        figure("streaming_fill_per_cycle", per_cycle(0, win[0].fill));
        figure("streaming_bank_accesses_per_cycle", per_cycle(0, bank_accesses(0)));
        if (win[0].spill == 0 || win[0].fill == 0)
            fail("no spill or fill traffic in the streaming window");
        fabric_stop();
        step(30);
        drain_all();
    endtask

    logic [1:0] resp_scratch;
    bit done_scratch;
    // Unmapped addresses: holes in the global and ring blocks, and addresses from 0x2000 up that would reach
    // VERSION, PARAMS or ring 0's STATUS (read-only) if their bit 13, 14 or 15 were lost
    logic [15:0] unmapped [14] = '{16'h0008, 16'h000C, 16'h0014, 16'h002C, 16'h0034, 16'h0050, 16'h0FFC,
                                   16'h1018, 16'h2000, 16'h3014, 16'h4000, 16'h8000, 16'h8004, 16'h9014};

    // TEST: DEQUEUE LATENCY
    task automatic test_latency();
        rsp_t rsp;
        int longest;
        int latency;
        int slow;
        int met;
        int answers;
        bit meeting;               // a meeting's delay still carried by back-to-back answers
        longint previous;          // the last answer's cycle
        longint delayed[$];        // answers later than 5 cycles, for the meeting check
        longint spills;
        longint fills;
        set_engine(0, 0);
        config_slice(0, 0, 3, 32, 16, 1024, 0);
        for (int k = 0; k < 8; k++)
            for (int r = 0; r < 4; r++)
                queue_enq(0, r);
        wait_fifos_empty();
        step(40);
        u_model.rsp_clear();
        u_model.log_on = 1;
        longest = 0;
        for (int i = 0; i < 24; i++) begin
            queue_deq(0, i % 4);
            wait_fifos_empty();
            if (!u_model.rsp_pop(0, rsp)) begin
                fail("no response logged");
                continue;
            end
            latency = rsp.t_rsp - rsp.t_req;
            if (latency > longest)
                longest = latency;
            if (rsp.empty)
                fail($sformatf("uncontended dequeue of ring %0d answered empty", rsp.ring));
            if (latency != 5)
                fail($sformatf("uncontended dequeue answered after %0d cycles", latency));
            step(urange(0, 3));
        end
        u_model.log_on = 0;
        drain_all();

        // Dequeues to a slice while spill and fill stream there, at half load so
        // that aged writes do not take the banks
        set_window();
        config_slice(0, 4, 7, 32, 16, 8, 8);
        set_engine(1, 1);
        fabric_auto(0, 0, 7, 100, 0, 40, 0);
        step(400);
        fabric_auto(0, 0, 7, 50, 50, 40, 1);
        step(200);
        fills = 0;
        spills = 0;
        for (int g = 4; g < 8; g++) begin
            spills -= u_model.spill_bursts[g];
            fills -= u_model.fill_bursts[g];
        end
        u_model.rsp_clear();
        u_model.log_on = 1;
        slow = 0;
        met = 0;
        answers = 0;
        meeting = 0;
        previous = 0;
        delayed.delete();
        for (int n = 0; n < 1500; n++) begin
            step();
            while (u_model.rsp_pop(0, rsp)) begin
                latency = rsp.t_rsp - rsp.t_req;
                answers++;
                if (latency > longest)
                    longest = latency;
                // Within 6 cycles, unless two delayed dequeues meet one bank in two
                // consecutive reserved slots. The second of them is answered 5 cycles
                // after the first, or 4 if the first lost its slot too, and answers
                // that follow it back to back carry its delay.
                meeting = meeting && rsp.t_rsp == previous + 1;
                if (latency > DEQ_BOUND) begin
                    if ((rsp.t_rsp - 4) inside {delayed} || (rsp.t_rsp - 5) inside {delayed})
                        meeting = 1;
                    if (meeting)
                        met++;
                    else
                        fail($sformatf("dequeue of ring %0d answered after %0d cycles with spill and fill active, and no delayed answer 4 or 5 cycles before it",
                                       rsp.ring, latency));
                end
                if (latency > 5) begin
                    slow++;
                    delayed.push_back(rsp.t_rsp);
                    while (delayed[0] < rsp.t_rsp - 5)
                        void'(delayed.pop_front());
                end
                previous = rsp.t_rsp;
            end
        end
        u_model.log_on = 0;
        for (int g = 4; g < 8; g++) begin
            spills += u_model.spill_bursts[g];
            fills += u_model.fill_bursts[g];
        end
        $display("with spill and fill active: %0d answers, %0d later than 5 cycles, %0d later than %0d at a meeting in two reserved slots, %0d spills and %0d fills",
                 answers, slow, met, DEQ_BOUND, spills, fills);
        if (spills == 0 || fills == 0)
            fail("no spill or fill while the latency was measured");
        $display("FIGURE deq_latency_cycles %0d", longest);
        fabric_stop();
        step(30);
        drain_all();
    endtask

    // TEST: IDLE
    task automatic test_idle();
        set_window();
        for (int s = 0; s < 4; s++)
            config_slice(s, 0, 3, 32, 16, 8, 8);
        set_engine(1, 1);
        step(50);
        window_start = $realtime;
        for (int n = 0; n < 2000; n++) begin
            step();
            if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)
                fail("AXI4 activity while idle");
            if (alarms != 5'd0)
                fail("alarm while idle");
            if (enq_ready != 4'hF || deq_ready != 4'hF)
                fail("ready low while idle");
            if (deq_avail != 128'd0)
                fail("deq_avail high with every ring empty");
        end
        window_end = $realtime;
        figure("idle_start_ns", window_start);
        figure("idle_end_ns", window_end);
    endtask

    // TEST: ONE SLICE
    task automatic test_one_slice();
        set_engine(0, 0);
        config_slice(0, 0, RINGS_PER_SLICE - 1, RING_SPAN, RING_HALF, 1024, 0);
        fabric_auto(0, 0, RINGS_PER_SLICE - 1, 100, 0, 12, 0);
        step(400);
        fabric_auto(0, 0, RINGS_PER_SLICE - 1, 100, 100, 1000, 2);
        step(300);
        measure(2000);
        $display("slice 0 window: %0d enqueues, %0d dequeues, %0d words returned",
                 u_model.enq_count[0], u_model.deq_count[0], u_model.word_count[0]);
        figure("one_slice_start_ns", window_start);
        figure("one_slice_end_ns", window_end);
        fabric_stop();
        step(30);
        drain_all();
    endtask

    // Every ring of every slice with four words, spill and fill off
    task automatic four_words_every_ring();
        set_engine(0, 0);
        for (int s = 0; s < 4; s++)
            config_slice(s, 0, RINGS_PER_SLICE - 1, RING_SPAN, RING_HALF, 1024, 0);
        for (int k = 0; k < 4; k++)
            for (int r = 0; r < RINGS_PER_SLICE; r++)
                for (int s = 0; s < 4; s++)
                    queue_enq(s, r);
        wait_fifos_empty();
    endtask

    // TEST: LOCKSTEP BANK PATTERN
    task automatic test_lockstep();
        real enq_rate;
        real deq_rate;
        four_words_every_ring();
        step(40);
        for (int s = 0; s < 4; s++) begin
            enq_next[s] = 0;
            deq_next[s] = 0;
            lockstep[s] = 1;
        end
        step(100);
        measure(2048);
        enq_rate = lowest_rate(1, 2048);
        deq_rate = lowest_rate(0, 2048);
        figure("lockstep_enq_per_cycle", enq_rate);
        figure("lockstep_deq_per_cycle", deq_rate);
        for (int s = 0; s < 4; s++)
            if (u_model.word_count[s] != u_model.deq_count[s])
                fail($sformatf("slice %0d answered %0d of %0d lockstep dequeues empty", s,
                               u_model.deq_count[s] - u_model.word_count[s], u_model.deq_count[s]));
        if (enq_rate < 1.0 || deq_rate < 1.0)
            fail($sformatf("lockstep throughput fell to %0.3f enqueues and %0.3f dequeues a cycle", enq_rate, deq_rate));
        for (int s = 0; s < 4; s++)
            lockstep[s] = 0;
        step(30);
        drain_all();
        same_row_after_dequeue();
    endtask

    // A dequeue that waits behind aged writes has already freed its word, and an
    // enqueue of the same ring can take that word at once, so a write and a
    // waiting read then name one row of one bank. Each pass floods one bank of
    // every slice with reads and writes from the other rings, with ring 0's
    // dequeue at a different place in the flood and its enqueue sent once that
    // dequeue has been looked up.
    task automatic same_row_after_dequeue();
        int at;
        int n;

        begin_case("same_row_after_dequeue");
        set_engine(0, 0);
        for (int s = 0; s < 4; s++)
            for (int r = 0; r < RINGS_PER_SLICE; r++)
                ring_config(s * 32 + r, r * RING_SPAN, 16, 8, 1024, 0);

        // Ring 0 fills its head area, so its next read and write are both word 0
        // in bank 0. Ring r holds 4 words from word (-r) mod 4, so its next read
        // and write are in bank 0 too.
        for (int s = 0; s < 4; s++) begin
            for (int k = 0; k < 8; k++)
                queue_enq(s, 0);
            for (int r = 1; r < RINGS_PER_SLICE; r++)
                for (int k = 0; k < (4 - r % 4) % 4 + 4; k++)
                    queue_enq(s, r);
        end
        wait_fifos_empty();
        step(VIS_DELAY + 8);
        for (int s = 0; s < 4; s++)
            for (int r = 1; r < RINGS_PER_SLICE; r++)
                for (int k = 0; k < (4 - r % 4) % 4; k++)
                    queue_deq(s, r);
        wait_fifos_empty();

        // Every pass moves each ring on by one word, so pass t floods bank t mod 4
        for (int t = 0; t < 40; t++) begin
            at = t / 4;
            for (int s = 0; s < 4; s++)
                for (int k = 0; k < RINGS_PER_SLICE - 1; k++) begin
                    if (k == at)
                        queue_deq(s, 0);
                    queue_deq(s, 1 + k);
                    queue_enq(s, 1 + k);
                end
            for (int s = 0; s < 4; s++) begin
                chase_req[s].ring = 0;
                chase_req[s].data = make_data(s * 32);
                chase_req[s].obey = 0;
                chase_sent[s] = 0;
                chase[s] = 1;
            end
            n = 0;
            while (!(chase_sent[0] && chase_sent[1] && chase_sent[2] && chase_sent[3]) && n < 2000) begin
                step();
                n++;
            end
            for (int s = 0; s < 4; s++) begin
                if (chase[s])
                    fail($sformatf("ring 0's dequeue was never taken on slice %0d", s));
                else if (!chase_sent[s])
                    fail($sformatf("deq_ready never stayed high after ring 0's dequeue on slice %0d", s));
                chase[s] = 0;
                chase_wait[s] = 0;
            end
            step();
            wait_fifos_empty();
            step(VIS_DELAY + 8);

            // Rebuild ring 0 for the next pass. An enqueue looked up before its
            // dequeue goes to the tail area, and later ones would follow it
            // there until the tail area filled, so the ring is emptied by a
            // geometry write, its head area filled again and its next word
            // moved to the next pass's bank.
            for (int s = 0; s < 4; s++)
                ring_config(s * 32, 0, 16, 8, 1024, 0);
            for (int s = 0; s < 4; s++)
                for (int k = 0; k < 8; k++)
                    queue_enq(s, 0);
            wait_fifos_empty();
            step(VIS_DELAY + 8);
            for (int s = 0; s < 4; s++)
                for (int k = 0; k < (t + 1) % 4; k++)
                    queue_deq(s, 0);
            wait_fifos_empty();
            for (int s = 0; s < 4; s++)
                for (int k = 0; k < (t + 1) % 4; k++)
                    queue_enq(s, 0);
            wait_fifos_empty();
            step(VIS_DELAY + 8);
        end
        drain_all();
        end_case();
    endtask

    // TEST: RESETS
    task automatic spill_traffic(input int s, input int depth);
        set_window();
        config_slice(s, 0, 7, 32, 16, 8, 8);
        set_engine(1, 1);
        fabric_auto(s, 0, 7, 100, 60, depth, 1);
    endtask

    task automatic check_after_reset();
        // Normal operation again: spill traffic on slice 0, on-chip traffic on slice 2
        fabric_stop();
        spill_traffic(0, 80);
        config_slice(2, 0, 7, 32, 16, 1024, 0);
        fabric_auto(2, 0, 7, 80, 80, 20, 1);
        step(1500);
        fabric_stop();
        step(30);
        drain_all();
    endtask

    // Waits for a write burst half sent while reads are outstanding
    task automatic wait_mid_burst(input int limit);
        int n;
        n = 0;
        while (!(u_axi_monitor.w_beat > 0 && u_axi_monitor.reads_out > 0) && n < limit) begin
            step();
            n++;
        end
        if (n == limit)
            fail("traffic never had a write burst half sent with reads outstanding");
    endtask

    function automatic void check_dram_settled(input string when);
        if (!u_dram.settled())
            fail($sformatf("%s: DRAM took %0d addresses and %0d beats, committed %0d bursts and sent %0d responses; %0d reads taken, %0d done",
                           when, u_dram.aw_taken, u_dram.w_taken, u_dram.writes_done, u_dram.b_sent,
                           u_dram.ar_taken, u_dram.reads_done));
    endfunction

    // READY held high on AW, W and AR, and write responses and read beats sent
    // back to back in bunches, in normal traffic and across a core reset. Every
    // address must get exactly its beats and every burst one response.
    task automatic axi_back_to_back();
        begin_case("axi_back_to_back");
        dram_setup(100, 1, 4);
        u_dram.burst_period = 24;
        check_after_reset();
        wait_engine_idle(1000);
        check_dram_settled("after normal traffic");
        spill_traffic(0, 120);
        config_slice(1, 0, 7, 32, 16, 8, 8);
        fabric_auto(1, 0, 7, 100, 60, 120, 1);
        step(300);
        wait_mid_burst(20000);
        $display("core reset at cycle %0d: write beat %0d, %0d reads outstanding", cycle,
                 u_axi_monitor.w_beat, u_axi_monitor.reads_out);
        fabric_stop();
        core_reset(16);
        wait_core_ready();
        check_dram_settled("after the reset drain");
        u_dram.burst_period = 0;
        dram_setup(100, 2, 10);
        check_after_reset();
        wait_engine_idle(1000);
        check_dram_settled("after traffic that followed the reset");
        end_case();
    endtask

    // AXI4-LITE SPARE ENTRY UNDER RESET
    // Two accesses back to back at the pins, the second presented in the ctl_clk
    // cycle after the first one's transfer so that it waits in the spare entry,
    // with BREADY and RREADY low. Each access targets LWM of an unused ring of
    // slice 3, which reads 0 after a core reset.
    bit pair_taken [2];            // address and data of each access taken
    int pair_edges;                // ctl_clk edges from the first presentation

    function automatic logic [15:0] spare_reg(input int k);
        return ring_reg(3 * 32 + MID_RING + 1 + k, R_LWM);
    endfunction

    function automatic logic [31:0] spare_value(input int k);
        return 32'h0A0 + k;
    endfunction

    // Presents the two accesses and returns once both are taken or 12 edges have passed
    task automatic lite_pair(input bit write);
        bit aw_taken [2];
        bit w_taken [2];
        int aw_next;
        int w_next;
        aw_taken = '{0, 0};
        w_taken = '{0, 0};
        aw_next = 0;
        w_next = 0;
        pair_edges = 0;
        lite_step();
        s_axil_bready = 0;
        s_axil_rready = 0;
        if (write) begin
            s_axil_awaddr = spare_reg(0);
            s_axil_awvalid = 1;
            s_axil_wdata = spare_value(0);
            s_axil_wstrb = 4'hF;
            s_axil_wvalid = 1;
        end else begin
            s_axil_araddr = spare_reg(0);
            s_axil_arvalid = 1;
        end
        while (pair_edges < 12 && !(aw_next == 2 && (w_next == 2 || !write))) begin
            lite_step();
            pair_edges++;
            if (write && s_axil_awvalid && seen_awready) begin
                aw_taken[aw_next++] = 1;
                s_axil_awaddr = spare_reg(1);
                s_axil_awvalid = aw_next < 2;
            end
            if (write && s_axil_wvalid && seen_wready) begin
                w_taken[w_next++] = 1;
                s_axil_wdata = spare_value(1);
                s_axil_wvalid = w_next < 2;
            end
            if (!write && s_axil_arvalid && seen_arready) begin
                aw_taken[aw_next++] = 1;
                s_axil_araddr = spare_reg(1);
                s_axil_arvalid = aw_next < 2;
            end
        end
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_arvalid = 0;
        for (int k = 0; k < 2; k++)
            pair_taken[k] = aw_taken[k] && (w_taken[k] || !write);
    endtask

    // Takes up to two responses within the time-out, in order
    task automatic lite_responses(input bit write, input int limit, output int count, output logic [1:0] resp [2]);
        count = 0;
        resp = '{2'bxx, 2'bxx};
        s_axil_bready = write;
        s_axil_rready = !write;
        for (int n = 0; n < limit && count < 2; n++) begin
            lite_step();
            if (write ? seen_bvalid : seen_rvalid)
                resp[count++] = write ? seen_bresp : seen_rresp;
        end
        lite_idle();
    endtask

    task automatic check_spare_unwritten(input string what);
        logic [31:0] data;
        rd(spare_reg(1), data);
        if (data == spare_value(1))
            fail($sformatf("%s: the second access wrote its register", what));
        wr(spare_reg(0), 0);
        wr(spare_reg(1), 0);
    endtask

    // ctl_rst_n low for 8 ctl_clk cycles from `delay` cycles after the pair. No
    // response may follow, and the readies must come up so that the first
    // transfer after the reset takes place at the third edge that samples
    // ctl_rst_n high, unless the core side was still finishing access 1.
    task automatic spare_ctl_reset(input bit write, input int delay);
        int count;
        logic [1:0] resp [2];
        bit answered;
        bit ready_seen;
        lite_pair(write);
        if (!pair_taken[0] || !pair_taken[1])
            fail($sformatf("ctl_clk reset, %s pair: the second access was not taken in the cycle after the first",
                           write ? "write" : "read"));
        answered = 0;
        repeat (delay) begin
            lite_step();
            answered |= write ? seen_bvalid : seen_rvalid;
        end
        ctl_rst_n = 0;
        repeat (8)
            lite_step();
        ctl_rst_n = 1;
        // A third access offered at once
        s_axil_araddr = VERSION;
        s_axil_arvalid = 1;
        s_axil_rready = 1;
        ready_seen = 0;
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
            lite_step();
            if (seen_bvalid || seen_rvalid)
                fail($sformatf("ctl_clk reset: response at edge %0d after the reset", edge_count));
            if (seen_arready && edge_count < 3)
                fail($sformatf("ctl_clk reset: arready high at edge %0d after the reset", edge_count));
            ready_seen = seen_arready;
        end
        if (!ready_seen && answered)
            fail("ctl_clk reset: no transfer at the third edge after the reset");
        while (!seen_arready) begin
            lite_step();
            if (seen_bvalid || seen_rvalid)
                fail("ctl_clk reset: response before the third access was taken");
        end
        s_axil_arvalid = 0;
        lite_responses(0, 40, count, resp);
        if (count != 1 || resp[0] != OKAY)
            fail($sformatf("ctl_clk reset: %0d responses to the read after the reset", count));
        s_axil_bready = 1;
        repeat (20) begin
            lite_step();
            if (seen_bvalid)
                fail("ctl_clk reset: write response after the reset");
        end
        lite_idle();
        if (write)
            check_spare_unwritten("ctl_clk reset");
    endtask

    // Core reset `delay` core_clk cycles after the pair is taken, responses
    // held until the core side is out of reset. Access 2 waits behind access 1
    // and never reaches the core side: SLVERR and no write. Access 1 gets SLVERR
    // unless the core side answered it before the reset.
    task automatic spare_core_reset(input bit write, input int delay, inout int slverr_first);
        int count;
        logic [1:0] resp [2];
        lite_pair(write);
        if (!pair_taken[0] || !pair_taken[1])
            fail($sformatf("core reset, %s pair: the second access was not taken in the cycle after the first",
                           write ? "write" : "read"));
        step(delay);
        core_reset(16);
        wait_core_ready();
        step(4);
        lite_responses(write, 60, count, resp);
        if (count != 2)
            fail($sformatf("core reset, %s pair: %0d responses", write ? "write" : "read", count));
        else if (resp[1] != SLVERR || resp[0] != SLVERR && resp[0] != OKAY)
            fail($sformatf("core reset, %s pair: answered %0d and %0d, the second must be SLVERR",
                           write ? "write" : "read", resp[0], resp[1]));
        slverr_first += resp[0] == SLVERR;
        if (write)
            check_spare_unwritten("core reset");
    endtask

    // Only the data of a write taken before a core reset, its address after it
    task automatic spare_split_write();
        int count;
        logic [1:0] resp [2];
        logic [31:0] data;
        lite_step();
        s_axil_bready = 0;
        s_axil_wdata = spare_value(1);
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1;
        do
            lite_step();
        while (!seen_wready);
        s_axil_wvalid = 0;
        core_reset(16);
        wait_core_ready();
        lite_step();
        s_axil_awaddr = spare_reg(1);
        s_axil_awvalid = 1;
        do
            lite_step();
        while (!seen_awready);
        s_axil_awvalid = 0;
        lite_responses(1, 60, count, resp);
        if (count != 1 || resp[0] != SLVERR)
            fail($sformatf("write with its data taken before a core reset: %0d responses, first %0d", count, resp[0]));
        rd(spare_reg(1), data);
        if (data != 0)
            fail($sformatf("write with its data taken before a core reset left %08h", data));
    endtask

    task automatic lite_spare_reset();
        int slverr_first;
        begin_case("lite_spare_reset");
        for (int delay = 0; delay <= 6; delay += 2) begin
            spare_ctl_reset(1, delay);
            spare_ctl_reset(0, delay);
        end
        slverr_first = 0;
        for (int delay = 0; delay <= 6; delay++) begin
            spare_core_reset(1, delay, slverr_first);
            spare_core_reset(0, delay, slverr_first);
        end
        $display("lite_spare_reset: access 1 answered SLVERR after %0d of 14 core resets", slverr_first);
        spare_split_write();
        end_case();
    endtask

    // CORE RESET IN FULL TRAFFIC
    // Every slice is offered an enqueue and a dequeue in every cycle while
    // core_rst_n alone is low for 16 cycles. Counting edges from the first that
    // samples it low as edge 0, the slices take their reset at edge 4, so no
    // transfer may happen from that edge until core_rst_n has been high for 3
    // cycles. One enqueue and one dequeue per slice are then held through the
    // end of the reset and must be served at the first edge with the readies
    // high.
    localparam integer SLICE_RESET_EDGE = 4;
    localparam integer RESET_EXIT_EDGES = 3;

    task automatic core_reset_in_traffic();
        longint reset_cycle;
        int edge_index;

        begin_case("core_reset_in_traffic");
        four_words_every_ring();
        step(VIS_DELAY + 8);
        for (int s = 0; s < 4; s++)
            lockstep[s] = 1;
        step(urange(50, 80));

        // Values seen on a falling edge are those sampled at the next rising one.
        // The check runs until core_rst_n has been sampled high at 3 edges.
        core_rst_n = 0;
        reset_cycle = cycle;
        for (int k = 0; k <= 15 + RESET_EXIT_EDGES; k++) begin
            @(negedge core_clk);
            edge_index = cycle - reset_cycle;
            if (edge_index >= SLICE_RESET_EDGE && (enq_ready != 0 || deq_ready != 0))
                fail($sformatf("ready high at edge %0d of a core reset, with an enqueue and a dequeue presented on every slice (enq_ready %04b deq_ready %04b)",
                               edge_index, enq_ready, deq_ready));
            if (edge_index == 8)
                for (int s = 0; s < 4; s++) begin
                    lockstep[s] = 0;
                    queue_enq(s, 0);
                    queue_deq(s, 0);
                end
            step();
            if (k == 15) begin
                core_rst_n = 1;
                forget_config();
            end
        end

        // Every ring is unused now, so the enqueue raises alarm_overflow and the
        // dequeue is answered empty
        wait_core_ready();
        step(12);
        for (int s = 0; s < 4; s++)
            if (enq_fifo[s].size() != 0 || deq_fifo[s].size() != 0 || u_model.pending_count(s) != 0)
                fail($sformatf("slice %0d did not serve the enqueue and dequeue held through a core reset", s));
        if (!alarm_overflow)
            fail("enqueues to unused rings after a core reset raised no alarm_overflow");
        clear_alarms(5'h1F);
        end_case();
    endtask

    task automatic test_resets();
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        int duration;
        int start;

        begin_case("core_mid_burst");
        dram_setup(50, 20, 60);
        spill_traffic(0, 120);
        step(800);
        fabric_auto(0, 0, 7, 100, 60, 120, 1);
        wait_mid_burst(20000);
        $display("core reset at cycle %0d: write beat %0d, %0d reads outstanding", cycle,
                 u_axi_monitor.w_beat, u_axi_monitor.reads_out);
        fabric_stop();
        // Requests held through the reset are served in the first ready cycle
        enq_fifo[1].push_back('{ring: 6'd5, data: make_data(32 + 5), obey: 1'b0});
        queue_deq(1, 6);
        fork
            core_reset(16);
            begin
                step(8);
                wr(ring_reg(3, R_BASE), 32'h40);
            end
        join
        u_model.allow_alarm[3] = 0;
        wait_core_ready();
        wait_fifos_empty();
        step(20);
        if (!alarm_overflow)
            fail("enqueue to an unused ring in the first cycle after reset raised no alarm");
        rd_check(ring_reg(3, R_BASE), 32'h40);
        clear_alarms(5'h1F);
        dram_setup(100, 2, 10);
        check_after_reset();
        end_case();

        begin_case("core_during_lite");
        // Measure one register read, then reset the core at each cycle of it
        rd(VERSION, data);
        duration = 2 * lite_cycles + 2;
        for (int k = 0; k <= duration; k++) begin
            fork
                begin
                    lite_read(ring_reg(3 * 32 + MID_RING + 4, R_HWM), data, resp, done);
                    if (!done)
                        fail("read abandoned without a ctl_clk reset");
                    else if (resp != OKAY && resp != SLVERR)
                        fail($sformatf("read cut by a core reset answered %0d", resp));
                    else if (resp == OKAY && data != 0)
                        fail($sformatf("read cut by a core reset returned %08h", data));
                end
                begin
                    step(k);
                    core_reset(16);
                end
            join
            wait_core_ready();
        end
        rd_check(VERSION, 32'h5651_0100);
        // The same for a register write, which a core reset may cut before or
        // after it takes effect; the reset itself clears the register
        rd(VERSION, data);
        duration = 2 * lite_cycles + 2;
        for (int k = 0; k <= duration; k++) begin
            fork
                begin
                    lite_write(ring_reg(3 * 32 + MID_RING + 4, R_HWM), 32'h155, 4'hF, resp, done);
                    if (!done)
                        fail("write abandoned without a ctl_clk reset");
                    else if (resp != OKAY && resp != SLVERR)
                        fail($sformatf("write cut by a core reset answered %0d", resp));
                end
                begin
                    step(k);
                    core_reset(16);
                end
            join
            wait_core_ready();
            rd(ring_reg(3 * 32 + MID_RING + 4, R_HWM), data);
            if (data != 0 && data != 32'h155)
                fail($sformatf("write cut by a core reset left %08h", data));
            if (data != 0)
                wr(ring_reg(3 * 32 + MID_RING + 4, R_HWM), 32'h0);
        end
        end_case();

        begin_case("ctl_alone");
        set_engine(0, 0);
        config_slice(1, 0, 7, 32, 16, 1024, 0);
        fabric_auto(1, 0, 7, 90, 90, 20, 1);
        wr(ring_reg(40, R_HWM), 32'h11);
        rd(VERSION, data);
        duration = 2 * lite_cycles + 2;
        for (int k = 0; k <= duration; k++) begin
            logic [31:0] old_value;
            logic [31:0] value;
            old_value = (k % 2) ? 32'h22 : 32'h11;
            value = (k % 2) ? 32'h11 : 32'h22;
            fork
                lite_write(ring_reg(40, R_HWM), value, 4'hF, resp, done);
                begin
                    step(k);
                    ctl_reset();
                end
            join
            // An access in the first ctl_clk cycle after the reset
            rd(ring_reg(40, R_HWM), data);
            if (data != old_value && data != value)
                fail($sformatf("write cut by a ctl_clk reset left %08h (old_value %08h, written %08h)", data, old_value, value));
            wr(ring_reg(40, R_HWM), old_value);
            rd_check(ring_reg(40, R_HWM), old_value);
        end
        for (int k = 0; k <= duration; k++) begin
            fork
                lite_read(ring_reg(40, R_HWM), data, resp, done);
                begin
                    step(k);
                    ctl_reset();
                end
            join
            rd_check(VERSION, 32'h5651_0100);
        end
        fabric_stop();
        step(30);
        drain_all();
        end_case();

        begin_case("both");
        dram_setup(50, 20, 60);
        spill_traffic(0, 120);
        step(600);
        wait_mid_burst(20000);
        fabric_stop();
        both_reset(16);
        wait_core_ready();
        dram_setup(100, 2, 10);
        step(10);
        check_after_reset();
        end_case();

        axi_back_to_back();
        lite_spare_reset();

        for (int trial = 0; trial < 3; trial++) begin
            int kind;
            begin_case($sformatf("random_start_%0d", trial));
            dram_setup(urange(30, 100), urange(1, 10), urange(10, 60));
            spill_traffic(0, urange(20, 150));
            config_slice(3, 0, 3, 32, 16, 1024, 0);
            fabric_auto(3, 0, 3, urange(20, 100), urange(20, 100), 24, 1);
            step(urange(100, 1500));
            kind = trial % 3;
            $display("random start %0d: reset kind %0d at cycle %0d", trial, kind, cycle);
            fabric_stop();
            if (kind == 0) begin
                core_reset(16);
                wait_core_ready();
            end else if (kind == 1) begin
                both_reset(16);
                wait_core_ready();
            end else begin
                ctl_reset();
                step(30);
                drain_all();
                rd_check(VERSION, 32'h5651_0100);
                core_reset(16);
                wait_core_ready();
            end
            dram_setup(100, 2, 10);
            clear_alarms(5'h1F);
            check_after_reset();
            end_case();
        end

        core_reset_in_traffic();
    endtask

    // TEST: ERRORS
    task automatic wait_alarm(input int bit_index, input int limit, input string what);
        int n;
        n = 0;
        while (!alarms[bit_index] && n < limit) begin
            step();
            n++;
        end
        if (!alarms[bit_index])
            fail($sformatf("%s: alarm %0d did not rise within %0d cycles", what, bit_index, limit));
    endtask

    task automatic wait_spills(input int g, input longint count, input int limit);
        int n;
        n = 0;
        while (u_model.spill_bursts[g] < count && n < limit) begin
            step();
            n++;
        end
        if (u_model.spill_bursts[g] < count)
            fail($sformatf("ring %0d did not spill %0d segments", g, count));
    endtask

    task automatic test_errors();
        logic [31:0] data;
        int g;
        int n;
        longint spills;
        int beyond [$];

        set_window();

        begin_case("full_ring");
        set_engine(0, 0);
        g = 32 + 5;
        ring_config(g, 64, 16, 8, 0, 0);
        for (int k = 0; k < 20; k++)
            queue_enq(1, 5);
        wait_fifos_empty();
        step(40);
        if (u_model.words(g) != 16)
            fail($sformatf("full ring holds %0d words, expected 16", u_model.words(g)));
        if (!alarm_overflow)
            fail("enqueues to a full ring raised no alarm_overflow");
        rd_check(ring_reg(g, R_STATUS), 32'd16, ST_NOT_BUSY);
        drain_all();
        clear_alarms(5'h08);
        step(10);
        if (alarm_overflow)
            fail("alarm_overflow stayed high after its clear");
        end_case();

        // The first unused ring and the last ring of the port layout, then numbers
        // 32 to 63, which are out of range at any size
        begin_case("ring_out_of_range");
        beyond.delete();
        if (RINGS_PER_SLICE < 32) begin
            beyond.push_back(RINGS_PER_SLICE);
            beyond.push_back(31);
        end
        beyond.push_back(32);
        beyond.push_back(47);
        beyond.push_back(63);
        foreach (beyond[i]) begin
            enq_fifo[2].push_back('{ring: 6'(beyond[i]), data: 64'h1, obey: 1'b0});
            queue_deq(2, beyond[i]);
            queue_enq(2, 9);
            wait_fifos_empty();
            step(20);
            if (!alarm_overflow)
                fail($sformatf("request to ring %0d, out of range, raised no alarm_overflow", beyond[i]));
            rd_check(ALARM_STATUS, 32'h08, 32'h08);
            clear_alarms(5'h08);
            step(10);
            if (alarm_overflow)
                fail("alarm_overflow stayed high after its clear");
        end
        for (int r = RINGS_PER_SLICE; r < 32; r++)
            if (!enq_full[2 * 32 + r] || deq_avail[2 * 32 + r])
                fail($sformatf("unused ring %0d of slice 2 has enq_full %0d and deq_avail %0d", r,
                               enq_full[2 * 32 + r], deq_avail[2 * 32 + r]));
        end_case();

        begin_case("register_errors");
        ring_config(3, 0, 32, 16, 1024, 0);
        lite_write(ring_reg(3, R_HWM), 32'h155, 4'h7, resp_scratch, done_scratch);
        if (resp_scratch != SLVERR)
            fail($sformatf("write with strobe 0111 answered %0d", resp_scratch));
        lite_write(ring_reg(3, R_HWM), 32'h155, 4'h0, resp_scratch, done_scratch);
        if (resp_scratch != SLVERR)
            fail($sformatf("write with strobe 0000 answered %0d", resp_scratch));
        rd_check(ring_reg(3, R_HWM), 32'd1024);
        foreach (unmapped[i]) begin
            wr(unmapped[i], 32'hFFFF_FFFF, DECERR);
            rd(unmapped[i], data, DECERR);
        end
        // Geometry write while a spill waits for its write response
        set_engine(1, 1);
        g = 2 * 32 + 11;
        ring_config(g, 11 * 32, 32, 16, 8, 8);
        u_dram.hold_b = 1;
        for (int k = 0; k < 26; k++)
            queue_enq(2, 11);
        wait_fifos_empty();
        wait_spills(g, 1, 2000);
        step(10);
        rd_check(ring_reg(g, R_STATUS), ST_BUSY, ST_BUSY);
        wr(ring_reg(g, R_BASE), 32'h0, SLVERR);
        wr(ring_reg(g, R_SIZE), 32'h0, SLVERR);
        wr(ring_reg(g, R_SPLIT), 32'h8, SLVERR);
        rd_check(ring_reg(g, R_BASE), 11 * 32);
        rd_check(ring_reg(g, R_SIZE), 32);
        rd_check(ring_reg(g, R_SPLIT), 16);
        u_dram.hold_b = 0;
        drain_all();
        set_engine(0, 0);
        end_case();

        begin_case("bus_error");
        set_engine(1, 1);
        u_model.allow_alarm[4] = 1;
        g = 3 * 32 + 2;
        ring_config(g, 2 * 32, 32, 16, 8, 8);
        for (int slot = 0; slot < SLOTS; slot++)
            u_dram.bad_write[segment_address(g, slot) >> 6] = 1;
        for (int k = 0; k < 30; k++)
            queue_enq(3, 2, 1);
        wait_fifos_empty();
        wait_spills(g, 1, 2000);
        wait_alarm(4, 400, "write error response");
        drain_all();
        clear_alarms(5'h10);
        step(10);
        if (alarm_bus_error)
            fail("alarm_bus_error stayed high after its clear");
        u_dram.bad_write.delete();
        g = 3 * 32 + 3;
        ring_config(g, 3 * 32, 32, 16, 8, 8);
        for (int slot = 0; slot < SLOTS; slot++)
            u_dram.bad_read[segment_address(g, slot) >> 6] = 1;
        for (int k = 0; k < 30; k++)
            queue_enq(3, 3, 1);
        wait_fifos_empty();
        wait_spills(g, 1, 2000);
        drain_all();
        wait_alarm(4, 400, "read error response");
        clear_alarms(5'h10);
        u_dram.bad_read.delete();
        step(10);
        u_model.allow_alarm[4] = 0;
        end_case();

        begin_case("ecc_single");
        u_model.allow_alarm[1] = 1;
        g = 1 * 32 + 14;
        ring_config(g, 14 * 32, 32, 16, 8, 8);
        wr(TEST_INJECT, 32'h0002_0000 | g);
        for (int k = 0; k < 24; k++)
            queue_enq(1, 14);
        wait_fifos_empty();
        wait_spills(g, 1, 2000);
        drain_all();
        wait_alarm(1, 400, "single-bit descriptor error");
        rd_check(ECC_COUNT, 32'd1);
        rd_check(ALARM_STATUS, 32'h02, 32'h1F);
        rd_check(FILL_STOPPED + 4, 32'd0);
        clear_alarms(5'h02);
        step(10);
        if (alarm_ecc_corrected)
            fail("alarm_ecc_corrected stayed high after its clear");
        rd_check(ECC_COUNT, 32'd0);
        u_model.allow_alarm[1] = 0;
        end_case();

        begin_case("ecc_double");
        u_model.allow_alarm[2] = 1;
        g = 2 * 32 + MID_RING + 1;
        ring_config(g, (MID_RING + 1) * 32, 32, 16, 8, 8);
        wr(TEST_INJECT, 32'h0004_0000 | g);
        for (int k = 0; k < 25; k++)
            queue_enq(2, MID_RING + 1);
        wait_fifos_empty();
        wait_spills(g, 1, 2000);
        step(100);
        // Drain the head area, which starts the fill that finds the error
        for (int k = 0; k < 16; k++)
            queue_deq(2, MID_RING + 1);
        wait_fifos_empty();
        wait_alarm(2, 1000, "double-bit descriptor error");
        step(20);
        rd_check(FILL_STOPPED + 8, 32'd1 << (MID_RING + 1));
        rd_check(ring_reg(g, R_STATUS), ST_STOPPED, ST_STOPPED);
        u_model.set_stopped(g);
        u_model.discard_stopped(g);
        drain_all();
        for (int k = 0; k < 8; k++)
            queue_deq(2, MID_RING + 1);
        wait_fifos_empty();
        // A stopped ring no longer spills
        spills = u_model.spill_bursts[g];
        for (int k = 0; k < 10; k++)
            queue_enq(2, MID_RING + 1, 1);
        wait_fifos_empty();
        step(300);
        if (u_model.spill_bursts[g] != spills)
            fail("ring spilled after its fills were stopped");
        u_model.discard_all(g);
        for (int k = 0; k < 4; k++)
            queue_deq(2, MID_RING + 1);
        wait_fifos_empty();
        ring_config(g, (MID_RING + 1) * 32, 32, 16, 8, 8);
        rd_check(FILL_STOPPED + 8, 32'd0);
        rd_check(ring_reg(g, R_STATUS), 32'd0, ST_STOPPED);
        clear_alarms(5'h04);
        step(10);
        if (alarm_ecc_uncorrectable)
            fail("alarm_ecc_uncorrectable stayed high after its clear");
        u_model.allow_alarm[2] = 0;
        for (int k = 0; k < 30; k++)
            queue_enq(2, MID_RING + 1, 1);
        wait_fifos_empty();
        drain_all();
        end_case();

        begin_case("pointer_fault");
        set_engine(0, 0);
        g = 3 * 32 + 9;
        ring_config(g, 9 * 32, 32, 16, 1024, 0);
        for (int target = 0; target < 4; target++) begin
            u_model.allow_alarm[0] = 1;
            for (int k = 0; k < 6; k++)
                queue_enq(3, 9);
            wait_fifos_empty();
            step(30);
            wr(TEST_INJECT, 32'h0001_0000 | (target << 8) | g);
            n = 0;
            while (!alarm_pointer && n < 4) begin
                step();
                n++;
            end
            if (!alarm_pointer)
                fail($sformatf("pointer fault on target %0d: no alarm within 4 cycles of the response", target));
            // The mismatch is still there, so a clear does not hold
            clear_alarms(5'h01);
            step(8);
            if (!alarm_pointer)
                fail($sformatf("pointer fault on target %0d: alarm stayed low after a clear with the fault present", target));
            rd_check(ALARM_STATUS, 32'h01, 32'h01);
            // Words are unaffected. Traffic can bring the copies back together (a dequeue
            // on a flipped head select exchanges the areas), so the alarm is not checked here.
            for (int k = 0; k < 3; k++)
                queue_enq(3, 9);
            for (int k = 0; k < 5; k++)
                queue_deq(3, 9);
            wait_fifos_empty();
            step(30);
            if (target == 3) begin
                clear_alarms(5'h01);
                step(8);
                $display("pointer fault on target 3: alarm_pointer %0d after five dequeues and a clear", alarm_pointer);
            end
            drain_all();
            ring_config(g, 9 * 32, 32, 16, 1024, 0);
            clear_alarms(5'h01);
            u_model.allow_alarm[0] = 0;
            step(40);
            if (alarm_pointer)
                fail($sformatf("pointer fault on target %0d: alarm back after the geometry write and clear", target));
            rd_check(ALARM_STATUS, 32'd0, 32'h01);
        end
        end_case();
    endtask

    // TEST: DIRECTED CASES
    task automatic test_directed();
        rsp_t rsp;
        int g;
        int n;
        int got;
        int left;
        logic [31:0] data;

        set_window();
        spill_round_robin();
        dram_setup(80, 4, 30);

        begin_case("past_on_chip_size");
        set_engine(1, 1);
        g = 3;
        ring_config(g, 3 * 32, 32, 16, 8, 8);
        fabric_auto(0, 3, 3, 100, 0, 400, 0);
        step(1200);
        fabric_auto(0, 3, 3, 100, 50, 400, 1);
        step(1500);
        fabric_stop();
        step(30);
        $display("ring %0d: %0d spills, %0d fills, %0d words held", g, u_model.spill_bursts[g],
                 u_model.fill_bursts[g], u_model.words(g));
        if (u_model.spill_bursts[g] < 10)
            fail($sformatf("ring spilled only %0d segments", u_model.spill_bursts[g]));
        drain_all();
        end_case();

        begin_case("enqueue_then_dequeue_busy_bank");
        set_engine(0, 0);
        for (int r = 0; r < MID_RING + 8; r++)
            ring_config(32 + r, r * 32, 32, 16, 1024, 0);
        fabric_auto(1, 0, MID_RING - 1, 100, 0, 24, 0);
        step(300);
        u_model.log_on = 1;
        for (int trial = 0; trial < 8; trial++) begin
            int r;
            r = MID_RING + trial;
            u_model.rsp_clear();
            fabric_auto(1, 0, MID_RING - 1, 100, 0, 24, 0);
            queue_enq(1, r);
            for (int k = 0; k < 32; k++)
                queue_deq(1, (k % 4 == 3) ? (k % MID_RING) : r);
            wait_fifos_empty();
            got = 0;
            while (u_model.rsp_pop(1, rsp))
                if (rsp.ring == r && !rsp.empty)
                    got++;
            if (got != 1)
                fail($sformatf("ring %0d returned its one word %0d times", r, got));
            fabric_auto(1, 0, MID_RING - 1, 0, 100, 24, 1);
            step(50);
        end
        u_model.log_on = 0;
        fabric_stop();
        step(30);
        drain_all();
        end_case();

        begin_case("back_to_back_near_full");
        set_engine(0, 0);
        g = 2 * 32 + 9;
        ring_config(g, 9 * 32, 16, 8, 1024, 0);
        for (int k = 0; k < 10; k++)
            queue_enq(2, 9);
        wait_fifos_empty();
        step(30);
        for (int k = 0; k < 12; k++)
            queue_enq(2, 9, 1);
        step(80);
        n = enq_fifo[2].size();
        enq_fifo[2].delete();
        step(10);
        $display("ring %0d took %0d of 12 enqueues sent on enq_full", g, 12 - n);
        if (alarm_overflow)
            fail("alarm_overflow with a fabric that obeys enq_full");
        if (u_model.words(g) < 16 - ENQ_FULL_MARGIN)
            fail($sformatf("ring stopped at %0d words", u_model.words(g)));
        drain_all();
        // The same on a ring that spills, for longer
        set_engine(1, 1);
        ring_config(g, 9 * 32, 32, 16, 8, 8);
        fabric_auto(2, 9, 9, 100, 40, 400, 1);
        step(1500);
        fabric_stop();
        step(40);
        if (alarm_overflow)
            fail("alarm_overflow on a spilling ring with a fabric that obeys enq_full");
        drain_all();
        end_case();

        begin_case("drain_head_during_spill");
        set_engine(1, 1);
        g = 3 * 32 + 4;
        ring_config(g, 4 * 32, 32, 16, 8, 8);
        u_dram.hold_b = 1;
        for (int k = 0; k < 24; k++)
            queue_enq(3, 4);
        wait_fifos_empty();
        wait_spills(g, 1, 2000);
        step(30);
        for (int k = 0; k < 20; k++)
            queue_deq(3, 4);
        wait_fifos_empty();
        if (u_model.words(g) != 8)
            fail($sformatf("ring holds %0d words after its head area drained, expected the 8 in flight", u_model.words(g)));
        step(100);
        u_dram.hold_b = 0;
        drain_all();
        end_case();

        begin_case("tail_at_hwm_plus_one");
        set_engine(1, 1);
        g = 7;
        ring_config(g, 7 * 32, 32, 16, 10, 8);
        for (int k = 0; k < 16 + 11; k++)
            queue_enq(0, 7);
        wait_fifos_empty();
        step(400);
        if (u_model.spill_bursts[g] != 1)
            fail($sformatf("tail of HWM+1 words spilled %0d times", u_model.spill_bursts[g]));
        drain_all();
        step(100);
        if (u_model.spill_bursts[g] != 1)
            fail($sformatf("ring spilled %0d times in all", u_model.spill_bursts[g]));
        end_case();

        begin_case("front_stays_on_chip");
        set_engine(1, 1);
        g = 32 + RINGS_PER_SLICE - 2;
        for (int total = 11; total <= 19; total += 8) begin
            ring_config(g, (RINGS_PER_SLICE - 2) * 32, 32, 8, 10, 0);
            for (int k = 0; k < total; k++)
                queue_enq(1, RINGS_PER_SLICE - 2);
            wait_fifos_empty();
            // Let the spill of the longer ring finish, so the head reads see no reserved-slot contention
            step((total == 11) ? 30 : 200);
            u_model.rsp_clear();
            u_model.log_on = 1;
            n = (total == 11) ? 11 : 8;
            for (int k = 0; k < n; k++) begin
                queue_deq(1, RINGS_PER_SLICE - 2);
                wait_fifos_empty();
                if (!u_model.rsp_pop(1, rsp))
                    fail("no response logged");
                else if (rsp.empty || rsp.t_rsp - rsp.t_req != 5)
                    fail($sformatf("word %0d of %0d answered %s after %0d cycles", k, total,
                                   rsp.empty ? "empty" : "with data", rsp.t_rsp - rsp.t_req));
            end
            u_model.log_on = 0;
            if (total == 11 && u_model.spill_bursts[g] != 0)
                fail("ring of 11 words with HWM 10 spilled");
            drain_all();
        end
        end_case();

        begin_case("next_word_in_dram");
        set_engine(1, 0);
        g = 2 * 32 + 12;
        ring_config(g, 12 * 32, 32, 16, 8, 8);
        ring_config(g + 1, 13 * 32, 32, 16, 1024, 0);
        for (int k = 0; k < 24; k++)
            queue_enq(2, 12);
        for (int k = 0; k < 12; k++)
            queue_enq(2, 13);
        wait_fifos_empty();
        wait_spills(g, 1, 2000);
        step(200);
        for (int k = 0; k < 16; k++)
            queue_deq(2, 12);
        wait_fifos_empty();
        if (u_model.words(g) != 8)
            fail($sformatf("ring holds %0d words, expected 8 in DRAM", u_model.words(g)));
        u_model.rsp_clear();
        u_model.log_on = 1;
        for (int k = 0; k < 8; k++) begin
            queue_deq(2, 12);
            queue_deq(2, 13);
        end
        wait_fifos_empty();
        while (u_model.rsp_pop(2, rsp)) begin
            if (rsp.t_rsp - rsp.t_req != 5)
                fail($sformatf("dequeue of ring %0d answered after %0d cycles", rsp.ring, rsp.t_rsp - rsp.t_req));
            if (rsp.ring == 12 && !rsp.empty)
                fail("ring with its next word in DRAM and fills off returned a word");
            if (rsp.ring == 13 && rsp.empty)
                fail("ring with words on chip answered empty beside a ring waiting on DRAM");
        end
        u_model.log_on = 0;
        set_engine(1, 1);
        drain_all();
        end_case();

        // A word sent while the ring has a segment belongs behind it, in the
        // tail area, even when a dequeue has just made room in the head area.
        // Every ring of every slice takes the case at once, because the area
        // choice is made by each ring's own logic.
        begin_case("enqueue_behind_segment");
        set_engine(1, 0);
        for (int s = 0; s < 4; s++)
            config_slice(s, 0, RINGS_PER_SLICE - 1, 32, 16, 8, 8);
        spill_every_ring(left, n);
        if (left > 0)
            fail($sformatf("%0d rings did not spill their tail area", left));
        wait_engine_idle(400);

        // Full head area, one segment and an empty tail area in every ring
        for (int s = 0; s < 4; s++)
            for (int r = 0; r < RINGS_PER_SLICE; r++)
                rd_check(ring_reg(s * 32 + r, R_STATUS), ST_SEGMENT | 16, ST_FIELDS);

        // One word out of the head area, then one word in
        for (int r = 0; r < RINGS_PER_SLICE; r++)
            for (int s = 0; s < 4; s++)
                queue_deq(s, r);
        wait_fifos_empty();
        for (int s = 0; s < 4; s++)
            for (int r = 0; r < RINGS_PER_SLICE; r++)
                if (u_model.words(s * 32 + r) != 23)
                    fail($sformatf("ring %0d holds %0d words after one dequeue, expected 23", s * 32 + r,
                                   u_model.words(s * 32 + r)));
        for (int r = 0; r < RINGS_PER_SLICE; r++)
            for (int s = 0; s < 4; s++)
                queue_enq(s, r, 1);
        wait_fifos_empty();
        step(VIS_DELAY + 8);

        // The model checks that each new word comes back after its ring's segment
        set_engine(1, 1);
        drain_all();
        for (int s = 0; s < 4; s++)
            for (int r = 0; r < RINGS_PER_SLICE; r++)
                rd_check(ring_reg(s * 32 + r, R_STATUS), 32'd0, ST_FIELDS);
        set_engine(0, 0);
        end_case();

        begin_case("exchange_of_areas");
        set_engine(0, 0);
        g = 3 * 32 + MID_RING + 4;
        ring_config(g, (MID_RING + 4) * 32, 16, 8, 1024, 0);
        for (int k = 0; k < 13; k++)
            queue_enq(3, MID_RING + 4);
        wait_fifos_empty();
        step(30);
        rd_check(ring_reg(g, R_STATUS), 32'd13, ST_NOT_BUSY);
        for (int k = 0; k < 8; k++)
            queue_deq(3, MID_RING + 4);
        wait_fifos_empty();
        step(10);
        if (!deq_avail[g])
            fail("deq_avail low with the head area empty and visible words in the tail area");
        // The exchange meets an enqueue in the same cycle
        queue_deq(3, MID_RING + 4);
        queue_enq(3, MID_RING + 4);
        wait_fifos_empty();
        for (int k = 0; k < 7; k++)
            queue_enq(3, MID_RING + 4);
        wait_fifos_empty();
        step(30);
        rd_check(ring_reg(g, R_STATUS), 32'd12, ST_NOT_BUSY);
        drain_all();
        end_case();

        descriptor_share();
        every_ring_served();

        geometry_with_word_in_delay_line();
        geometry_with_spill_before_write();
        fill_request_across_geometry();
        spill_and_fill_wanted_together();
        staging_and_read_limits();
        exchange_beside_spill();
    endtask

    // STAGING AND READ-ID LIMITS
    // AWREADY is held low until the engine holds all 16 spill staging segments,
    // with nine rings of slice 0 wanting spills, so that two requests of one
    // slice are out when the 16th segment is taken. Then R is held until 16
    // reads are outstanding, with the nine rings wanting 18 fills. The model
    // compares every W beat with the spilled words and the AXI4 monitor checks
    // the read IDs and the limits of 16.
    localparam integer STAGING_SEGMENTS = 16;
    localparam integer READ_IDS = 16;
    // Nine rings with room for two fills each want 18, so a fill is still
    // wanted when the last read ID is promised to a request that waits for
    // its acknowledge. With 16 wanted, no request ever meets that limit.
    localparam integer LIMIT_RINGS = 9;

    task automatic staged_segments(output int total);
        logic [31:0] data;
        total = 0;
        for (int r = 0; r < LIMIT_RINGS; r++) begin
            rd(ring_reg(r, R_STATUS), data);
            total += data[16:11];
        end
    endtask

    task automatic staging_and_read_limits();
        int total;
        int n;
        int taken;
        begin_case("staging_and_read_limits");
        taken = u_dram.aw_taken;
        dram_setup(100, 2, 8);
        config_slice(0, 0, LIMIT_RINGS - 1, 32, 16, 8, 8);
        u_dram.hold_aw = 1;
        set_engine(1, 0);
        fabric_auto(0, 0, LIMIT_RINGS - 1, 100, 0, 200, 0);
        n = 0;
        do begin
            step(50);
            n += 50;
            staged_segments(total);
        end while (total < STAGING_SEGMENTS && n < 3000);
        step(300);
        staged_segments(total);
        $display("staging_and_read_limits: %0d segments accepted with AWREADY held low", total);
        if (total != STAGING_SEGMENTS)
            fail($sformatf("%0d spills accepted with AWREADY held low, against %0d staging segments", total,
                           STAGING_SEGMENTS));
        if (u_dram.aw_taken != taken)
            fail("a write address was taken while AWREADY was held low");
        u_dram.hold_aw = 0;
        step(1000);
        fabric_stop();

        // Head areas drained, every ring with segments in DRAM
        set_engine(0, 0);
        fabric_auto(0, 0, LIMIT_RINGS - 1, 0, 100, 0, 0);
        step(400);
        fabric_stop();
        u_dram.hold_r = 1;
        set_engine(0, 1);
        n = 0;
        while (u_axi_monitor.reads_out < READ_IDS && n < 3000) begin
            step();
            n++;
        end
        step(300);
        $display("staging_and_read_limits: %0d reads outstanding with R held", u_axi_monitor.reads_out);
        if (u_axi_monitor.reads_out != READ_IDS)
            fail($sformatf("%0d reads outstanding with R held, against %0d read IDs", u_axi_monitor.reads_out,
                           READ_IDS));
        u_dram.hold_r = 0;
        set_engine(1, 1);
        step(200);
        drain_all();
        set_engine(0, 0);
        end_case();
    endtask

    // EXCHANGE OF AREAS BESIDE A SPILL REQUEST
    // A probe ring in slices 1 to 3 gets 8 words in its head area and 16 in its
    // tail area. With HWM 16 it wants a spill once the last of them is visible.
    // Its head area is drained 8 to 100 cycles later, and a ninth dequeue
    // follows 1 to 8 cycles after the eighth. Unless a spill accepted first took
    // the tail's oldest words, that dequeue must exchange the areas and return a
    // word, which the model checks. Slice 0 streams through DRAM on rings 0 to 7
    // meanwhile, so the engine's requests for the probe rings come at varying
    // times.
    localparam integer PROBE_ROUNDS = 84;
    localparam integer PROBE_SLOTS = 2;

    // Probe ring k of a slice takes the regions of rings 8 + 2k and 9 + 2k. The
    // slots are used in turn, and a ring is emptied for its next probe by a
    // geometry write once its segments are back, with its words still on chip.
    function automatic int probe_ring(input int k);
        return 8 + 2 * k;
    endfunction

    // Queues the writes of ring_config for the fields that change
    function automatic void ring_config_writes(ref logic [15:0] addr [$], ref logic [31:0] data [$], input int g,
                                               input int base, input int size, input int split, input int hwm,
                                               input int lwm);
        int values [5] = '{hwm, lwm, split, base, size};
        int offsets [5] = '{R_HWM, R_LWM, R_SPLIT, R_BASE, R_SIZE};
        int current [5] = '{cfg_hwm[g], cfg_lwm[g], cfg_split[g], cfg_base[g], -1};
        for (int k = 0; k < 5; k++)
            if (values[k] != current[k]) begin
                addr.push_back(ring_reg(g, offsets[k]));
                data.push_back(values[k]);
            end
        cfg_base[g] = base;
        cfg_size[g] = size;
        cfg_split[g] = split;
        cfg_hwm[g] = hwm;
        cfg_lwm[g] = lwm;
    endfunction

    // A fill's words reach the banks some cycles after its last read beat, and a
    // geometry write is refused until they have, so it waits this long after it.
    localparam integer FILL_WRITES = 40;

    // Geometry writes that empty the probe rings of a slot, once nothing of theirs is out
    task automatic probe_rings_empty(input int ring);
        logic [15:0] addr [$];
        logic [31:0] data [$];
        int n;
        for (int s = 1; s < 4; s++) begin
            n = 0;
            while ((u_model.segments(s * 32 + ring) > 0 || u_model.on_bus(s * 32 + ring)
                    || cycle < u_model.fill_end[s * 32 + ring] + FILL_WRITES) && n < 2000) begin
                step();
                n++;
            end
            if (n == 2000)
                fail($sformatf("probe ring %0d of slice %0d still has segments out", ring, s));
            addr.push_back(ring_reg(s * 32 + ring, R_SIZE));
            data.push_back(64);
        end
        wr_batch(addr, data);
    endtask

    task automatic exchange_beside_spill();
        int g [4];
        int phase [4];
        int gap [4];
        longint due [4];
        int sent [4];
        int answers [4];
        bit ninth_empty [4];
        bit word_after [4];
        bit done [4];
        longint visible_at;
        logic [15:0] addr [$];
        logic [31:0] data [$];
        int ring;
        int n;
        int exchanged;
        int spilled;
        int refused;
        rsp_t rsp;

        begin_case("exchange_beside_spill");
        dram_setup(100, 2, 8);
        set_engine(1, 1);
        config_slice(0, 0, 7, 32, 16, 8, 8);
        fabric_auto(0, 0, 7, 100, 60, 80, 1);
        for (int s = 1; s < 4; s++)
            for (int k = 0; k < PROBE_SLOTS; k++) begin
                ring = probe_ring(k);
                addr.push_back(ring_reg(s * 32 + ring + 1, R_SIZE));
                data.push_back(0);
                cfg_size[s * 32 + ring + 1] = 0;
                ring_config_writes(addr, data, s * 32 + ring, ring * 32, 64, 8, 16, 0);
            end
        wr_batch(addr, data);
        exchanged = 0;
        spilled = 0;
        refused = 0;
        for (int round = 0; round < PROBE_ROUNDS; round++) begin
            ring = probe_ring(round % PROBE_SLOTS);
            for (int s = 1; s < 4; s++) begin
                g[s] = s * 32 + ring;
                for (int k = 0; k < 24; k++)
                    queue_enq(s, ring);
            end
            n = 0;
            while (enq_fifo[1].size() + enq_fifo[2].size() + enq_fifo[3].size() > 0 && n < 200) begin
                step();
                n++;
            end
            visible_at = cycle + VIS_DELAY;
            for (int s = 1; s < 4; s++) begin
                due[s] = visible_at + urange(8, 100);
                gap[s] = urange(1, 8);
                phase[s] = 0;
                sent[s] = 0;
                answers[s] = 0;
                ninth_empty[s] = 0;
                word_after[s] = 0;
                done[s] = 0;
            end
            u_model.rsp_clear();
            u_model.log_on = 1;

            // Stepped on falling edges, so a dequeue queued here is presented after
            // the next rising edge and transferred at the one after it. After an
            // empty ninth answer the ring is dequeued again until a spill has taken
            // the word that the answer should have carried, or the word comes out.
            // The next slot's rings are emptied meanwhile.
            fork
                if (round + 1 < PROBE_ROUNDS)
                    probe_rings_empty(probe_ring((round + 1) % PROBE_SLOTS));
                begin
                    n = 0;
                    while (!(done[1] && done[2] && done[3]) && n < 3000) begin
                        @(negedge core_clk);
                        n++;
                        for (int s = 1; s < 4; s++) begin
                            if (phase[s] == 0 && cycle >= due[s]) begin
                                for (int k = 0; k < 8; k++)
                                    queue_deq(s, ring);
                                sent[s] = 8;
                                phase[s] = (gap[s] == 1) ? 2 : 1;
                                due[s] = 0;
                            end
                            if (phase[s] == 1 && deq_fifo[s].size() == 0) begin
                                due[s] = last_deq[g[s]] + gap[s] - 2;
                                phase[s] = 2;
                            end
                            if (phase[s] == 2 && cycle >= due[s]) begin
                                queue_deq(s, ring);
                                sent[s] = 9;
                                phase[s] = 3;
                            end
                            while (u_model.rsp_pop(s, rsp))
                                if (rsp.ring == ring) begin
                                    answers[s]++;
                                    if (answers[s] == 9)
                                        ninth_empty[s] = rsp.empty;
                                    if (answers[s] > 9 && !rsp.empty)
                                        word_after[s] = 1;
                                end
                            if (phase[s] == 3 && answers[s] == sent[s] && !done[s]) begin
                                if (!u_model.owed[g[s]]) begin
                                    done[s] = 1;
                                    if (!ninth_empty[s])
                                        exchanged++;
                                    else if (word_after[s])
                                        refused++;
                                    else
                                        spilled++;
                                end else if (cycle - last_deq[g[s]] > 4) begin
                                    queue_deq(s, ring);
                                    sent[s]++;
                                end
                            end
                        end
                    end
                    step();
                end
            join
            u_model.log_on = 0;
            if (!(done[1] && done[2] && done[3]))
                fail($sformatf("probe round %0d did not finish: the ninth answer of a ring was never settled", round));
        end
        $display("exchange_beside_spill: %0d probes, the ninth dequeue returned a word in %0d, was empty beside a spill in %0d and empty with no spill in %0d",
                 3 * PROBE_ROUNDS, exchanged, spilled, refused);
        fabric_stop();
        step(30);
        drain_all();
        set_engine(0, 0);
        end_case();
    endtask

    // DESCRIPTOR SHARE
    // With fills off, one ring spills until its whole share of slots is in DRAM.
    // Its tail area then holds 12 visible words, more than HWM, but the next
    // spill must be refused, and every word must still come back in order.
    task automatic descriptor_share();
        int g;
        int total;
        longint spilled;
        begin_case("descriptor_share");
        dram_setup(100, 2, 8);
        set_engine(1, 0);
        g = 32 + 2;
        spilled = u_model.spill_bursts[g];
        ring_config(g, 2 * 32, 32, 16, 8, 0);
        total = 16 + 8 * SLOTS + 12;
        for (int k = 0; k < total; k++)
            queue_enq(1, 2, 1);
        wait_fifos_empty(8 * total);
        wait_spills(g, spilled + SLOTS, 2000);
        step(600);
        $display("ring %0d: %0d segments spilled of a share of %0d, %0d words held", g, u_model.spill_bursts[g] - spilled,
                 SLOTS, u_model.words(g));
        if (u_model.spill_bursts[g] - spilled != SLOTS)
            fail($sformatf("ring with its share of %0d slots full spilled %0d segments", SLOTS,
                           u_model.spill_bursts[g] - spilled));
        rd_check(ring_reg(g, R_STATUS), SLOTS * ST_SEGMENT | 28, ST_FIELDS);
        if (!enq_full[g])
            fail("enq_full low with the share full and 12 words in the tail area");
        if (alarm_overflow)
            fail("alarm_overflow with a fabric that obeys enq_full");
        set_engine(1, 1);
        drain_all();
        rd_check(ring_reg(g, R_STATUS), 32'd0, ST_FIELDS);
        end_case();
    endtask

    // SPILL ROUND ROBIN
    // Three rings of each slice, the first, a middle one and the last, keep
    // wanting a spill faster than the engine can serve them. In round-robin
    // order each of them is served within a few services. Every other ring is
    // still unused from power-up, so the fabric feeds only these.
    task automatic spill_round_robin();
        int rings [3] = '{0, MID_RING, RINGS_PER_SLICE - 1};
        longint spills [4][3];

        begin_case("spill_round_robin");
        dram_setup(100, 2, 8);
        for (int s = 0; s < 4; s++)
            foreach (rings[i])
                ring_config(s * 32 + rings[i], rings[i] * 32, 32, 16, 8, 0);
        set_engine(1, 1);
        for (int s = 0; s < 4; s++) begin
            fabric_auto(s, 0, RINGS_PER_SLICE - 1, 100, 0, 1000, 0);
            foreach (rings[i])
                spills[s][i] = u_model.spill_bursts[s * 32 + rings[i]];
        end
        step(1000);
        fabric_stop();
        for (int s = 0; s < 4; s++)
            foreach (rings[i]) begin
                spills[s][i] = u_model.spill_bursts[s * 32 + rings[i]] - spills[s][i];
                if (spills[s][i] < 3)
                    fail($sformatf("ring %0d of slice %0d spilled %0d times while it kept wanting a spill", rings[i], s,
                                   spills[s][i]));
            end
        $display("spills in 1000 cycles, rings %0d, %0d and %0d of each slice: %0d %0d %0d, %0d %0d %0d, %0d %0d %0d, %0d %0d %0d",
                 rings[0], rings[1], rings[2], spills[0][0], spills[0][1], spills[0][2], spills[1][0], spills[1][1],
                 spills[1][2], spills[2][0], spills[2][1], spills[2][2], spills[3][0], spills[3][1], spills[3][2]);
        step(30);
        drain_all();
        set_engine(0, 0);
        end_case();
    endtask

    // EVERY RING SERVED
    // Each ring in turn wants a spill, then a fill, while no other ring wants
    // service, so the engine must wake for that ring alone. In between, a
    // geometry write drops every ring's segment in DRAM, and then all rings want
    // a spill at once, so the round robin must reach each of them.
    // 24 words into every ring, then wait until each has a segment written
    task automatic spill_every_ring(output int left, output int n);
        for (int k = 0; k < 24; k++)
            for (int r = 0; r < RINGS_PER_SLICE; r++)
                for (int s = 0; s < 4; s++)
                    queue_enq(s, r, 1);
        wait_fifos_empty();
        n = 0;
        do begin
            left = 0;
            for (int s = 0; s < 4; s++)
                for (int r = 0; r < RINGS_PER_SLICE; r++)
                    if (u_model.written_segments(s * 32 + r) == 0)
                        left++;
            step();
            n++;
        end while (left > 0 && n < 4000);
    endtask

    task automatic wait_engine_idle(input int limit);
        int n;
        n = 0;
        while (u_axi_monitor.outstanding() != 0 && n < limit) begin
            step();
            n++;
        end
        step(40);
    endtask

    task automatic every_ring_served();
        int g;
        int n;
        int left;
        longint fills;

        begin_case("every_ring_served");
        set_engine(0, 0);
        dram_setup(100, 2, 8);
        for (int s = 0; s < 4; s++)
            config_slice(s, 0, RINGS_PER_SLICE - 1, 32, 16, 0, 0);

        // One ring at a time wants a spill, made visible with spill off so that
        // the engine is asleep when the enable comes
        for (int r = 0; r < RINGS_PER_SLICE; r++)
            for (int s = 0; s < 4; s++) begin
                g = s * 32 + r;
                for (int k = 0; k < 24; k++)
                    queue_enq(s, r, 1);
                wait_fifos_empty();
                step(VIS_DELAY + 4);
                set_engine(1, 0);
                n = 0;
                while (u_model.written_segments(g) == 0 && n < 600) begin
                    step();
                    n++;
                end
                if (u_model.written_segments(g) == 0)
                    fail($sformatf("ring %0d wanted a spill alone and was not served", g));
                set_engine(0, 0);
            end

        // A geometry write frees every slot, so the segments in DRAM are never read
        for (int s = 0; s < 4; s++)
            for (int r = 0; r < RINGS_PER_SLICE; r++)
                wr(ring_reg(s * 32 + r, R_SIZE), 32);
        for (int k = 0; k < 4; k++)
            rd_check(FILL_STOPPED + 4 * k, 32'd0);
        for (int s = 0; s < 4; s++)
            rd_check(ring_reg(s * 32 + RINGS_PER_SLICE - 1, R_STATUS), 32'd0);

        // Every ring wants a spill at once
        set_engine(1, 0);
        spill_every_ring(left, n);
        if (left > 0)
            fail($sformatf("%0d rings wanting a spill were not served within %0d cycles", left, n));
        wait_engine_idle(400);

        // One ring at a time wants a fill, again with the engine asleep first
        set_engine(0, 0);
        for (int r = 0; r < RINGS_PER_SLICE; r++)
            for (int s = 0; s < 4; s++) begin
                g = s * 32 + r;
                fills = u_model.fill_bursts[g];
                for (int k = 0; k < 16; k++)
                    queue_deq(s, r);
                wait_fifos_empty();
                step(8);
                set_engine(0, 1);
                n = 0;
                while (u_model.fill_bursts[g] == fills && n < 600) begin
                    step();
                    n++;
                end
                if (u_model.fill_bursts[g] == fills)
                    fail($sformatf("ring %0d wanted a fill alone and was not served", g));
                set_engine(0, 0);
            end
        set_engine(1, 1);
        drain_all();
        set_engine(0, 0);
        end_case();
    endtask

    // PROTOCOL MODEL CASES
    // Ring 0 of slice 0, BASE 0, SIZE 32, SPLIT 16, HWM 8 and LWM 8 throughout
    localparam integer ENQ_RACE = 4;    // cycles an enqueue may stay in flight before the ring pipeline

    task automatic geometry_with_word_in_delay_line();
        logic [1:0] resp;
        logic [31:0] data;
        bit done;
        int span;
        int lead;
        int refused;
        int accepted;
        int kept;
        int refused_from;
        int refused_to;
        longint enq_at;
        longint accept_at;
        longint resp_at;
        logic [63:0] word;
        bit before_write;
        bit in_delay_line;

        begin_case("geometry_with_word_in_delay_line");
        set_engine(0, 0);
        ring_config(0, 0, 32, 16, 8, 8);
        span = cycle;
        wr(ring_reg(0, R_SIZE), 32);
        span = cycle - span;
        refused = 0;
        accepted = 0;
        kept = 0;
        refused_from = 1000;
        refused_to = -1000;
        for (int offset = -40; offset <= 0; offset++) begin
            // Enqueue offset cycles from the expected write response
            lead = span + offset;
            word = 64'hx;
            fork
                begin
                    step((lead < 0) ? -lead : 0);
                    lite_write(ring_reg(0, R_SIZE), 32, 4'hF, resp, done);
                end
                begin
                    step((lead > 0) ? lead : 0);
                    queue_enq(0, 0);
                    word = enq_fifo[0][0].data;
                end
            join
            wait_fifos_empty();
            enq_at = u_model.enq_time[0];
            accept_at = u_model.lite_accept_time;
            resp_at = u_model.lite_resp_time;
            // The slice checks the ring somewhere between the write's acceptance and its response
            before_write = enq_at + ENQ_RACE < accept_at;
            in_delay_line = enq_at + VIS_DELAY - 2 > resp_at;
            if (!done || (resp != OKAY && resp != SLVERR)) begin
                fail($sformatf("geometry write beside an enqueue answered %0d", resp));
            end else if (resp == SLVERR) begin
                refused++;
                if (enq_at - resp_at < refused_from)
                    refused_from = enq_at - resp_at;
                if (enq_at - resp_at > refused_to)
                    refused_to = enq_at - resp_at;
                if (enq_at > resp_at || enq_at + VIS_DELAY + 2 < accept_at)
                    fail($sformatf("geometry write refused with the ring idle (enqueue %0d cycles from the response)",
                                   enq_at - resp_at));
            end else begin
                accepted++;
                if (before_write && in_delay_line)
                    fail($sformatf("geometry write accepted with a word in the delay line (enqueue %0d cycles from the response)",
                                   enq_at - resp_at));
                // A word that met the write in flight may be served after it
                u_model.flag_skip[0] = 1;
                step(VIS_DELAY + 8);
                rd(ring_reg(0, R_STATUS), data);
                if (data[10:0] == 1 && u_model.words(0) == 0) begin
                    kept++;
                    if (before_write)
                        fail($sformatf("word enqueued %0d cycles before the write's acceptance survived it",
                                       accept_at - enq_at));
                    else
                        u_model.keep_word(0, word, enq_at);
                end else if (data[10:0] != u_model.words(0)) begin
                    fail($sformatf("STATUS reads %08h after an accepted geometry write, model holds %0d words",
                                   data, u_model.words(0)));
                end
                u_model.flag_skip[0] = 0;
            end
            step(VIS_DELAY + 8);
            rd(ring_reg(0, R_STATUS), data);
            queue_deq(0, 0);
            wait_fifos_empty();
            queue_enq(0, 0);
            wait_fifos_empty();
            step(VIS_DELAY + 8);
            queue_deq(0, 0);
            queue_deq(0, 0);
            wait_fifos_empty();
            step(10);
            if (u_model.words(0) != 0)
                fail($sformatf("ring holds %0d words after the check", u_model.words(0)));
            drain_all();
        end
        $display("geometry write beside an enqueue: %0d refused (enqueue %0d to %0d cycles from the response), %0d accepted, %0d of them with the word kept",
                 refused, refused_from, refused_to, accepted, kept);
        if (refused == 0 || accepted == 0)
            fail("the sweep did not reach both outcomes");
        if (alarm_pointer)
            fail("alarm_pointer high");
        end_case();
    endtask

    task automatic geometry_with_spill_before_write();
        logic [31:0] data;
        int n;
        longint spills;
        longint fills;

        begin_case("geometry_with_spill_before_write");
        set_engine(0, 0);
        ring_config(0, 0, 32, 16, 8, 8);
        set_engine(1, 1);
        spills = u_model.spill_bursts[0];
        u_dram.hold_aw = 1;
        u_dram.hold_w = 1;
        for (int k = 0; k < 24; k++)
            queue_enq(0, 0, 1);
        wait_fifos_empty();
        // Spill reads done: 16 words held and one segment
        n = 0;
        do begin
            rd(ring_reg(0, R_STATUS), data);
            n++;
        end while ((data & ST_NOT_BUSY) != (ST_SEGMENT | 16) && n < 100);
        if ((data & ST_FIELDS) != (ST_BUSY | ST_SEGMENT | 16))
            fail($sformatf("STATUS reads %08h with the spill's write held, expected busy, 1 segment, 16 words", data));
        wr(ring_reg(0, R_SIZE), 32, SLVERR);
        step(20);
        if (u_model.spill_bursts[0] != spills)
            fail("spill burst sent while the write channels were held");
        fills = u_model.fill_bursts[0];
        u_dram.hold_aw = 0;
        u_dram.hold_w = 0;
        n = 0;
        while (u_model.written_segments(0) == 0 && u_model.fill_bursts[0] == fills && n < 2000) begin
            step();
            n++;
        end
        if (n == 2000)
            fail("spill write response never came back");
        for (int k = 0; k < 8; k++)
            queue_enq(0, 0, 1);
        wait_fifos_empty();
        drain_all();
        rd_check(ring_reg(0, R_STATUS), 32'd0, ST_FIELDS);
        set_engine(0, 0);
        end_case();
    endtask

    task automatic fill_request_across_geometry();
        logic [1:0] resp;
        logic [31:0] data;
        bit done;
        int n;
        int refused;
        int accepted;

        begin_case("fill_request_across_geometry");
        // A fast DRAM lets the fill finish within the sweep, so both answers occur
        dram_setup(100, 1, 2);
        refused = 0;
        accepted = 0;
        for (int gap = 0; gap <= 16; gap++) begin
            set_engine(1, 0);
            ring_config(0, 0, 32, 16, 8, 8);
            for (int k = 0; k < 24; k++)
                queue_enq(0, 0, 1);
            wait_fifos_empty();
            n = 0;
            while (u_model.written_segments(0) == 0 && n < 2000) begin
                step();
                n++;
            end
            if (n == 2000)
                fail("no spill written");
            n = 0;
            while (u_model.words(0) > 8 && n < 200) begin
                queue_deq(0, 0);
                wait_fifos_empty();
                n++;
            end
            if (u_model.words(0) != 8)
                fail($sformatf("ring holds %0d words, expected its segment's 8", u_model.words(0)));
            set_engine(1, 1);
            repeat (gap)
                lite_step();
            lite_write(ring_reg(0, R_SIZE), 32, 4'hF, resp, done);
            if (resp == OKAY) begin
                accepted++;
                step(4);
                rd_check(ring_reg(0, R_STATUS), 32'd0, ST_FIELDS);
            end else if (resp == SLVERR) begin
                refused++;
            end else begin
                fail($sformatf("geometry write during a fill answered %0d", resp));
            end
            for (int k = 0; k < 24; k++)
                queue_enq(0, 0, 1);
            wait_fifos_empty();
            drain_all();
        end
        $display("geometry write across a fill request: %0d refused, %0d accepted", refused, accepted);
        if (accepted == 0)
            fail("no geometry write was accepted across a fill request");
        dram_setup(80, 4, 30);
        set_engine(0, 0);
        end_case();
    endtask

    // T4 needs the slice's spill and fill requests in one cycle, which the top
    // cannot force. Here both are wanted from the same ENGINE_CTRL write and the
    // engines serve them a few cycles apart.
    task automatic spill_and_fill_wanted_together();
        int n;
        longint spills;
        longint fills;

        begin_case("spill_and_fill_wanted_together");
        set_engine(1, 0);
        ring_config(0, 0, 32, 16, 8, 8);
        for (int k = 0; k < 24; k++)
            queue_enq(0, 0, 1);
        wait_fifos_empty();
        n = 0;
        while (u_model.written_segments(0) == 0 && n < 2000) begin
            step();
            n++;
        end
        n = 0;
        while (u_model.words(0) > 16 && n < 200) begin
            queue_deq(0, 0);
            wait_fifos_empty();
            n++;
        end
        set_engine(0, 0);
        for (int k = 0; k < 8; k++)
            queue_enq(0, 0, 1);
        wait_fifos_empty();
        step(VIS_DELAY + 8);
        rd_check(ring_reg(0, R_STATUS), ST_SEGMENT | 16, ST_FIELDS);
        spills = u_model.spill_bursts[0];
        fills = u_model.fill_bursts[0];
        set_engine(1, 1);
        n = 0;
        while ((u_model.spill_bursts[0] == spills || u_model.fill_bursts[0] == fills) && n < 2000) begin
            step();
            n++;
        end
        if (u_model.spill_bursts[0] == spills || u_model.fill_bursts[0] == fills)
            fail("ring wanting both did not both spill and fill");
        drain_all();
        rd_check(ring_reg(0, R_STATUS), 32'd0, ST_FIELDS);
        set_engine(0, 0);
        end_case();
    endtask

    // TEST: RANDOM
    task automatic test_random();
        int base;
        int size;
        int split;
        int hwm;
        int lwm;
        int count;
        int absent;
        logic [31:0] data;
        dram_setup(urange(40, 100), urange(1, 8), urange(10, 80));
        absent = 0;
        set_window();
        set_engine(1, 1);
        for (int s = 0; s < 4; s++) begin
            base = 0;
            count = urange(4, RINGS_PER_SLICE);
            for (int r = 0; r < count; r++) begin
                size = 8 * urange(2, 8);
                if (base + size > 1024)
                    break;
                split = 8 * urange(1, size / 8 - 1);
                hwm = (random() % 4 == 0) ? 1024 : urange(0, 24);
                lwm = urange(0, 16);
                ring_config(s * 32 + r, base, size, split, hwm, lwm);
                base += size;
                ring_hi[s] = r;
            end
        end
        for (int phase = 0; phase < 4; phase++) begin
            for (int s = 0; s < 4; s++)
                fabric_auto(s, 0, ring_hi[s], urange(20, 100), urange(20, 100), urange(8, 120), 1);
            if (phase == 2)
                set_engine(1, 0);
            if (phase == 3)
                set_engine(1, 1);
            // Registers of rings that do not exist, in turn, between the reads
            for (int k = 0; k < 20; k++) begin
                rd(ring_reg(urange(0, 3) * 32 + urange(0, 3), R_STATUS), data);
                step(urange(10, 40));
                if (RINGS_PER_SLICE < 32) begin
                    rd(ring_reg(absent / (32 - RINGS_PER_SLICE) * 32 + RINGS_PER_SLICE + absent % (32 - RINGS_PER_SLICE),
                                urange(0, 5) * 4), data, DECERR);
                    absent = (absent + 1) % (4 * (32 - RINGS_PER_SLICE));
                end
            end
            step(urange(200, 800));
        end
        fabric_stop();
        step(30);
        drain_all();
        for (int k = 0; k < 4; k++)
            rd_check(FILL_STOPPED + 4 * k, 32'd0);
    endtask

    // TEST: REGISTERS

    // BREADY and RREADY held high, and each channel's next VALID in the cycle
    // after its last handshake, so accesses follow each other with no gap. Every
    // access must get exactly one response, in order.

    task automatic lite_back_to_back(input int count);
        logic [15:0] addr [$];
        logic [31:0] value [$];
        int aw_sent;
        int w_sent;
        int ar_sent;
        int writes;
        int reads;
        int n;
        for (int k = 0; k < count; k++) begin
            addr.push_back(ring_reg(64 + k % RINGS_PER_SLICE, (k / RINGS_PER_SLICE) % 2 ? R_LWM : R_HWM));
            value.push_back(32'h100 + 37 * k);
        end

        // Writes first, then reads of the same registers
        for (int pass = 0; pass < 2; pass++) begin
            lite_step();
            s_axil_bready = 1;
            s_axil_rready = 1;
            s_axil_awaddr = addr[0];
            s_axil_wdata = value[0];
            s_axil_wstrb = 4'hF;
            s_axil_araddr = addr[0];
            s_axil_awvalid = pass == 0;
            s_axil_wvalid = pass == 0;
            s_axil_arvalid = pass == 1;
            aw_sent = 0;
            w_sent = 0;
            ar_sent = 0;
            writes = 0;
            reads = 0;
            n = 0;
            while (n < count * lite_timeout && (writes + reads < count || n < count * 4 + 20)) begin
                lite_step();
                n++;
                if (lite_advance(s_axil_awvalid, seen_awready, aw_sent, count))
                    s_axil_awaddr = addr[aw_sent];
                if (lite_advance(s_axil_wvalid, seen_wready, w_sent, count))
                    s_axil_wdata = value[w_sent];
                if (lite_advance(s_axil_arvalid, seen_arready, ar_sent, count))
                    s_axil_araddr = addr[ar_sent];
                if (seen_bvalid) begin
                    writes++;
                    if (writes > aw_sent || writes > w_sent || seen_bresp != OKAY)
                        fail($sformatf("back-to-back write response %0d is %0d after %0d addresses and %0d data", writes,
                                       seen_bresp, aw_sent, w_sent));
                end
                if (seen_rvalid) begin
                    if (reads >= ar_sent || seen_rresp != OKAY || seen_rdata != value[reads])
                        fail($sformatf("back-to-back read response %0d after %0d addresses is %0d with %08h, expected %08h",
                                       reads, ar_sent, seen_rresp, seen_rdata, value[reads]));
                    reads++;
                end
            end
            lite_idle();
            if (pass == 0 && (writes != count || reads != 0) || pass == 1 && (reads != count || writes != 0))
                fail($sformatf("%0d back-to-back %s got %0d write and %0d read responses", count,
                               pass ? "reads" : "writes", writes, reads));
        end
        for (int k = 0; k < count; k++)
            wr(addr[k], 32'd0);
    endtask

    task automatic test_registers();
        logic [31:0] data;
        int n;
        int rings [4] = '{0, RINGS_PER_SLICE - 1, 64, 96 + RINGS_PER_SLICE - 1};

        begin_case("reset_values");
        rd_check(VERSION, 32'h5651_0100);
        rd_check(PARAMS, PARAMS_VALUE);
        rd_check(ALARM_STATUS, 32'd0);
        rd_check(ECC_COUNT, 32'd0);
        rd_check(TEST_INJECT, 32'd0);
        for (int k = 0; k < 4; k++)
            rd_check(FILL_STOPPED + 4 * k, 32'd0);
        rd(SPILL_BASE_LO, data);
        $display("SPILL_BASE_LO after reset: %08h", data);
        rd(ENGINE_CTRL, data);
        $display("ENGINE_CTRL after reset: %08h", data);
        // Rings beyond RINGS_PER_SLICE have no registers
        for (int g = 0; g < RINGS; g++)
            for (int off = 0; off < 24; off += 4)
                if (g % 32 < RINGS_PER_SLICE)
                    rd_check(ring_reg(g, off), 32'd0);
                else
                    rd(ring_reg(g, off), data, DECERR);
        // Address bits 1:0 are ignored
        rd_check(16'h0001, 32'h5651_0100);
        rd_check(16'h0007, PARAMS_VALUE);
        end_case();

        begin_case("read_write");
        wr(SPILL_BASE_LO, 32'hFFFF_FFFF);
        rd_check(SPILL_BASE_LO, 32'hFFFE_0000);
        wr(SPILL_BASE_HI, 32'hFFFF_FFFF);
        rd_check(SPILL_BASE_HI, 32'h0000_00FF);
        wr(SPILL_BASE_LO, 32'h0001_FFFF);
        rd_check(SPILL_BASE_LO, 32'h0000_0000);
        wr(SPILL_BASE_HI, 32'hFFFF_FF00);
        rd_check(SPILL_BASE_HI, 32'h0000_0000);
        wr(ENGINE_CTRL, 32'hFFFF_FFFF);
        rd_check(ENGINE_CTRL, 32'h3);
        wr(ENGINE_CTRL, 32'hFFFF_FFFC);
        rd_check(ENGINE_CTRL, 32'h0);
        wr(TEST_INJECT, 32'd0);
        rd_check(TEST_INJECT, 32'd0);
        foreach (rings[i]) begin
            int g;
            g = rings[i];
            u_model.flag_skip[g] = 1;
            wr(ring_reg(g, R_BASE), 32'hFFFF_FFFF);
            rd_check(ring_reg(g, R_BASE), 32'h0000_03F8);
            wr(ring_reg(g, R_SIZE), 32'hFFFF_FFFF);
            rd_check(ring_reg(g, R_SIZE), 32'h0000_07F8);
            wr(ring_reg(g, R_SPLIT), 32'hFFFF_FFFF);
            rd_check(ring_reg(g, R_SPLIT), 32'h0000_07F8);
            wr(ring_reg(g, R_HWM), 32'hFFFF_FFFF);
            rd_check(ring_reg(g, R_HWM), 32'h0000_07FF);
            wr(ring_reg(g, R_LWM), 32'hFFFF_FFFF);
            rd_check(ring_reg(g, R_LWM), 32'h0000_07FF);
            wr(ring_reg(g, R_BASE), 32'hFFFF_FC07);
            rd_check(ring_reg(g, R_BASE), 32'd0);
            wr(ring_reg(g, R_SIZE), 32'hFFFF_F807);
            rd_check(ring_reg(g, R_SIZE), 32'd0);
            wr(ring_reg(g, R_SPLIT), 32'hFFFF_F807);
            rd_check(ring_reg(g, R_SPLIT), 32'd0);
            wr(ring_reg(g, R_HWM), 32'hFFFF_F800);
            rd_check(ring_reg(g, R_HWM), 32'd0);
            wr(ring_reg(g, R_LWM), 32'hFFFF_F800);
            rd_check(ring_reg(g, R_LWM), 32'd0);
            lite_write(ring_reg(g, R_STATUS), 32'hFFFF_FFFF, 4'hF, resp_scratch, done_scratch);
            rd_check(ring_reg(g, R_STATUS), 32'd0);
            step(10);
            u_model.flag_skip[g] = 0;
        end
        // Each ring's registers are its own, and a write beyond RINGS_PER_SLICE reaches none
        for (int g = 0; g < RINGS; g++)
            if (g % 32 < RINGS_PER_SLICE)
                wr(ring_reg(g, R_LWM), g + 1);
        for (int g = 0; g < RINGS; g++)
            if (g % 32 >= RINGS_PER_SLICE) begin
                wr(ring_reg(g, R_LWM), 32'h7FF, DECERR);
                wr(ring_reg(g, R_SIZE), 32'h7F8, DECERR);
            end
        for (int g = 0; g < RINGS; g++)
            if (g % 32 < RINGS_PER_SLICE)
                rd_check(ring_reg(g, R_LWM), g + 1);
            else
                rd(ring_reg(g, R_LWM), data, DECERR);
        // No access above stops a ring's fills, and a ring that does not exist is never stopped
        for (int k = 0; k < 4; k++)
            rd_check(FILL_STOPPED + 4 * k, 32'd0);
        end_case();

        begin_case("write_before_read");
        fork
            wr(ring_reg(2, R_HWM), 32'h155);
            begin
                lite_step();
                s_axil_araddr = ring_reg(2, R_HWM);
                s_axil_arvalid = 1;
                s_axil_rready = 1;
                do
                    lite_step();
                while (!seen_arready);
                s_axil_arvalid = 0;
                while (!seen_rvalid)
                    lite_step();
                s_axil_rready = 0;
                if (seen_rdata != 32'h155)
                    fail($sformatf("read presented with a write returned %08h, expected the written 155", seen_rdata));
            end
        join
        end_case();

        // The manager holds bready and rready low for a while, and the
        // response must wait for them unchanged
        begin_case("response_held");
        lite_step();
        s_axil_awaddr = ring_reg(2, R_LWM);
        s_axil_awvalid = 1;
        s_axil_wdata = 32'h0AA;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1;
        s_axil_bready = 0;
        n = 0;
        while (!(s_axil_awvalid == 0 && s_axil_wvalid == 0 && seen_bvalid) && n < 200) begin
            lite_step();
            if (s_axil_awvalid && seen_awready)
                s_axil_awvalid = 0;
            if (s_axil_wvalid && seen_wready)
                s_axil_wvalid = 0;
            n++;
        end
        if (n == 200)
            fail("write with bready low was never answered");
        repeat (5) begin
            lite_step();
            if (!seen_bvalid)
                fail("write response withdrawn before bready");
        end
        s_axil_bready = 1;
        lite_step();
        s_axil_bready = 0;
        if (seen_bresp != OKAY)
            fail($sformatf("held write response is %0d", seen_bresp));
        s_axil_araddr = ring_reg(2, R_LWM);
        s_axil_arvalid = 1;
        s_axil_rready = 0;
        n = 0;
        while (!(s_axil_arvalid == 0 && seen_rvalid) && n < 200) begin
            lite_step();
            if (s_axil_arvalid && seen_arready)
                s_axil_arvalid = 0;
            n++;
        end
        if (n == 200)
            fail("read with rready low was never answered");
        repeat (5) begin
            lite_step();
            if (!seen_rvalid)
                fail("read response withdrawn before rready");
        end
        s_axil_rready = 1;
        lite_step();
        s_axil_rready = 0;
        if (seen_rresp != OKAY || seen_rdata != 32'h0AA)
            fail($sformatf("held read response is %0d with %08h, expected OKAY with 000000AA", seen_rresp, seen_rdata));
        rd_check(ring_reg(2, R_LWM), 32'h0AA);
        end_case();

        begin_case("strobes_and_decode");
        lite_write(ring_reg(2, R_HWM), 32'h2AA, 4'hE, resp_scratch, done_scratch);
        if (resp_scratch != SLVERR)
            fail($sformatf("write with strobe 1110 answered %0d", resp_scratch));
        lite_write(ring_reg(2, R_HWM), 32'h2AA, 4'h1, resp_scratch, done_scratch);
        if (resp_scratch != SLVERR)
            fail($sformatf("write with strobe 0001 answered %0d", resp_scratch));
        rd_check(ring_reg(2, R_HWM), 32'h155);
        foreach (unmapped[i]) begin
            wr(unmapped[i], 32'h0, DECERR);
            rd(unmapped[i], data, DECERR);
        end
        end_case();

        begin_case("alarm_clear");
        u_model.rsp_clear();
        if (RINGS_PER_SLICE < 64)
            enq_fifo[0].push_back('{ring: 6'(RINGS_PER_SLICE), data: 64'h1, obey: 1'b0});
        else
            enq_fifo[0].push_back('{ring: 6'd0, data: 64'h1, obey: 1'b0});
        wait_fifos_empty();
        step(20);
        rd_check(ALARM_STATUS, 32'h08);
        wr(ALARM_STATUS, 32'h17);
        rd_check(ALARM_STATUS, 32'h08);
        wr(ALARM_STATUS, 32'h08);
        rd_check(ALARM_STATUS, 32'h00);
        if (alarm_overflow)
            fail("alarm_overflow high after its clear");
        end_case();

        begin_case("lite_back_to_back");
        lite_back_to_back(2 * RINGS_PER_SLICE);
        end_case();
    endtask

    // MAIN
    // A run may name several tests, separated by commas, each after its own power-up reset
    task automatic run_tests(input string names);
        string name;
        int first;
        int count;
        first = 0;
        count = 0;
        for (int i = 0; i <= names.len(); i++)
            if (i == names.len() || names[i] == ",") begin
                name = names.substr(first, i - 1);
                first = i + 1;
                if (count++ > 0) begin
                    fabric_stop();
                    $assertoff;
                    power_up();
                    $asserton;
                end
                test_name = name;
                case (name)
                    "full_load": test_full_load();
                    "streaming": test_streaming();
                    "latency": test_latency();
                    "idle": test_idle();
                    "one_slice": test_one_slice();
                    "lockstep": test_lockstep();
                    "resets": test_resets();
                    "errors": test_errors();
                    "directed": test_directed();
                    "random": test_random();
                    "registers": test_registers();
                    default: fail($sformatf("unknown test %s", name));
                endcase
            end
        test_name = names;
    endtask

    initial begin
        logic [31:0] seed_arg;
        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("seed=%d", seed_arg))
            seed = seed_arg * 32'h9E37_79B9 + 32'h1;
        u_dram.seed = seed ^ 32'h5A5A_1234;
        u_dram.skew = period_ns / 8.0;
        // The RTL's assertions describe states reached from a reset, so from an
        // unknown or random power-up state they are judged only after it.
        $assertoff;
        lite_idle();
        power_up();
        $asserton;
        // Ring numbers and regions assume the 32-ring port layout of a slice
        if (RINGS_PER_SLICE < 16 || RINGS_PER_SLICE > 32)
            fail($sformatf("the bench supports 16 to 32 rings a slice, not %0d", RINGS_PER_SLICE));
        else
            run_tests(test_name);
        step(20);
        if (total_errors() == 0 && cycle > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
