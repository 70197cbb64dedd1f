module vqm_ref_model (
    input  wire           core_clk,
    input  wire [63:0]    cycle,
    input  wire           ctl_edge_next,
    input  wire           core_rst_n,
    input  wire           ctl_rst_n,
    input  wire [3:0]     enq_valid,
    input  wire [3:0]     enq_ready,
    input  wire [23:0]    enq_ring,
    input  wire [255:0]   enq_data,
    input  wire [127:0]   enq_full,
    input  wire [3:0]     deq_valid,
    input  wire [3:0]     deq_ready,
    input  wire [23:0]    deq_ring,
    input  wire [3:0]     deq_rsp_valid,
    input  wire [3:0]     deq_rsp_empty,
    input  wire [23:0]    deq_rsp_ring,
    input  wire [255:0]   deq_rsp_data,
    input  wire [127:0]   deq_avail,
    input  wire [4:0]     alarms,
    input  wire [39:0]    m_axi_awaddr,
    input  wire           m_axi_awvalid,
    input  wire           m_axi_awready,
    input  wire [127:0]   m_axi_wdata,
    input  wire [15:0]    m_axi_wstrb,
    input  wire           m_axi_wlast,
    input  wire           m_axi_wvalid,
    input  wire           m_axi_wready,
    input  wire [1:0]     m_axi_bresp,
    input  wire           m_axi_bvalid,
    input  wire           m_axi_bready,
    input  wire [3:0]     m_axi_arid,
    input  wire [39:0]    m_axi_araddr,
    input  wire           m_axi_arvalid,
    input  wire           m_axi_arready,
    input  wire [3:0]     m_axi_rid,
    input  wire [127:0]   m_axi_rdata,
    input  wire [1:0]     m_axi_rresp,
    input  wire           m_axi_rlast,
    input  wire           m_axi_rvalid,
    input  wire           m_axi_rready,
    input  wire [15:0]    s_axil_awaddr,
    input  wire           s_axil_awvalid,
    input  wire           s_axil_awready,
    input  wire [31:0]    s_axil_wdata,
    input  wire [3:0]     s_axil_wstrb,
    input  wire           s_axil_wvalid,
    input  wire           s_axil_wready,
    input  wire [1:0]     s_axil_bresp,
    input  wire           s_axil_bvalid,
    input  wire           s_axil_bready,
    input  wire [15:0]    s_axil_araddr,
    input  wire           s_axil_arvalid,
    input  wire           s_axil_arready,
    input  wire [31:0]    s_axil_rdata,
    input  wire [1:0]     s_axil_rresp,
    input  wire           s_axil_rvalid,
    input  wire           s_axil_rready
);

    `include "vqm_config.vh"

    localparam integer RINGS = 4 * 32;
    localparam integer SLOTS = 2048 / (4 * RINGS_PER_SLICE);  // descriptor share of a ring
    localparam integer VIS_EARLIEST = VIS_DELAY - 1;  // a word returned earlier than this is an error
    localparam integer VIS_LATEST = VIS_DELAY + 1;    // an empty answer after this is an error
    localparam integer ALARM_RISE = 10;
    localparam integer DEQ_LATENCY = 5;
    // Edges of a core reset, counted from the first that samples core_rst_n low as edge 0:
    // the readies are low from edge 4 on, and the dequeue response from edge 5 on.
    localparam integer READY_LOW_EDGE = 4;

    // Word states
    localparam logic [1:0] ON_CHIP = 2'd0;
    localparam logic [1:0] SPILLED = 2'd1;
    localparam logic [1:0] READING = 2'd2;
    localparam logic [1:0] FILLED = 2'd3;

    typedef struct packed {
        logic [63:0] data;
        logic [63:0] t;
        logic [1:0]  state;
    } word_t;

    typedef struct packed {
        logic [6:0]  ring;      // ring number at the port
        logic [63:0] t;
        logic        unused;
    } deq_t;

    typedef struct packed {
        logic            head;
        logic [1:0][15:0] count;
        logic [4:0]      applied;   // dequeues in flight already looked up
        logic [31:0]     popped;    // their outcomes, oldest in bit 0
    } area_t;

    typedef struct packed {
        logic [5:0]  ring;
        logic        empty;
        logic [63:0] data;
        logic [63:0] t_req;
        logic [63:0] t_rsp;
    } rsp_t;

    typedef struct packed {
        logic [5:0]   slot;
        logic         written;
        logic [511:0] words;
    } seg_t;

    int errors = 0;
    int notes = 0;

    // RING CONTENTS
    word_t q[RINGS][$];
    seg_t segs[RINGS][$];
    int last_slot[RINGS];
    int away[4];               // words of each slice in DRAM or on their way back

    // REGISTER VIEW
    int base[RINGS];
    int size[RINGS];
    int split[RINGS];
    int hwm[RINGS];
    int lwm[RINGS];
    logic [39:0] spill_base = 40'd0;
    logic [1:0] engine = 2'd0;
    bit stopped[RINGS];

    // Exact area state, kept while a ring cannot spill
    bit loose[RINGS];
    area_t areas[RINGS][$];    // every area state the port order allows
    int in_flight[RINGS];
    logic [63:0] last_enq[RINGS];
    logic [63:0] last_change[RINGS];
    bit full_prev[RINGS];
    bit flag_skip[RINGS];      // rings given illegal geometry by the register test

    // Word owed by an empty answer of a ring that can spill
    bit owed[RINGS];
    logic [63:0] owed_data[RINGS];
    logic [63:0] owed_request[RINGS];
    logic [63:0] owed_answer[RINGS];

    // DEQUEUE ORDER
    deq_t pending[4][$];
    rsp_t rsp_log[4][$];
    bit log_on = 1'b0;

    // ALARMS
    bit allow_alarm[5];
    logic [63:0] cause_time[5];
    bit cause_check[5];
    logic [63:0] clear_time[5];
    logic [4:0] alarms_prev = 5'd0;
    logic [4:0] clear_pending = 5'd0;

    // RESET TRACKING
    bit in_reset = 1'b1;
    bit seen_reset = 1'b0;
    int reset_low_cycles = 0;
    bit reset_took = 1'b0;
    bit slices_in_reset = 1'b0;
    logic [3:0] ready_prev = 4'd0;

    // AXI4 TRACKING
    logic [39:0] aw_pending[$];
    logic [127:0] w_beats[$];
    int b_pending_ring[$];
    int b_pending_index[$];
    int rd_ring[16];
    seg_t rd_seg[16];
    int rd_beats[16];
    logic [511:0] rd_data[16];

    // AXI4-LITE TRACKING
    // Accesses accepted and not yet answered, oldest first
    logic [15:0] lite_aw_q[$];
    logic [35:0] lite_w_q[$];     // data and strobes
    logic [15:0] lite_ar_q[$];
    logic [63:0] lite_ar_time_q[$];
    logic [63:0] lite_accept_time = 0;    // write address and data both taken
    logic [63:0] lite_resp_time = 0;
    logic [63:0] enq_time[4];

    // FIGURE COUNTERS
    bit count_on = 1'b0;
    longint enq_count[4];
    longint enq_words[4];         // enqueues stored
    longint deq_count[4];
    longint word_count[4];
    longint spill_words[4];
    longint fill_words[4];
    longint spill_bursts[RINGS];
    longint fill_bursts[RINGS];
    longint deq_answers[RINGS];
    logic [63:0] fill_end[RINGS];     // cycle of the last read beat of the ring's latest fill

    function automatic void fail(input string msg);
        errors++;
        $error("MODEL cycle %0d: %s", cycle, msg);
    endfunction

    function automatic int area_cap(input int g, input int area);
        return (area == 0) ? split[g] : size[g] - split[g];
    endfunction

    function automatic int max_area(input int g);
        return (split[g] > size[g] - split[g]) ? split[g] : size[g] - split[g];
    endfunction

    function automatic int free_enq(input int g, input area_t a);
        int tl;
        tl = !a.head;
        if (a.count[tl] == 0)
            return size[g] - a.count[0] - a.count[1];
        return area_cap(g, tl) - a.count[tl];
    endfunction

    // AREA STATES
    function automatic void area_reset(input int g);
        area_t a;
        a.head = 0;
        a.count = '0;
        a.applied = 0;
        a.popped = '0;
        areas[g].delete();
        areas[g].push_back(a);
        in_flight[g] = 0;
        last_enq[g] = 0;
    endfunction

    function automatic void area_add(ref area_t list[$], input area_t a);
        foreach (list[i])
            if (list[i] == a)
                return;
        list.push_back(a);
    endfunction

    // Dequeue lookup
    function automatic bit area_lookup(inout area_t a, input bit pop);
        if (a.count[a.head] == 0 && a.count[!a.head] > 0)
            a.head = !a.head;
        if (pop) begin
            if (a.count[a.head] == 0)
                return 0;
            a.count[a.head]--;
        end
        return 1;
    endfunction

    // The RTL may look up a dequeue at any time before its response, so an enqueue can meet
    // any number of the ring's dequeues in flight already applied, each with or without a word.
    function automatic void area_expand(input int g, ref area_t list[$]);
        logic [63:0] times[$];
        area_t a;
        area_t b;
        int next;
        int idx;
        bit can_pop;
        bit must_pop;
        foreach (pending[g / 32][i])
            if (pending[g / 32][i].ring == g % 32 && !pending[g / 32][i].unused)
                times.push_back(pending[g / 32][i].t);
        list.delete();
        foreach (areas[g][i])
            area_add(list, areas[g][i]);
        next = 0;
        while (next < list.size()) begin
            a = list[next];
            next++;
            if (a.applied >= times.size())
                continue;
            if (list.size() > 512) begin
                fail($sformatf("ring %0d has too many area states to follow", g));
                return;
            end
            idx = $countones(a.popped);
            can_pop = idx < q[g].size() && cycle - q[g][idx].t >= VIS_EARLIEST;
            must_pop = idx < q[g].size() && q[g][idx].t + VIS_LATEST <= times[a.applied];
            for (int pop = 0; pop < 2; pop++) begin
                if ((pop && !can_pop) || (!pop && must_pop))
                    continue;
                b = a;
                b.popped[a.applied] = pop[0];
                b.applied = a.applied + 1;
                if (area_lookup(b, pop[0]))
                    area_add(list, b);
            end
        end
    endfunction

    // A response settles the oldest dequeue in flight. Its lookup came at least 4 cycles
    // earlier, so an enqueue from then on must have seen it.
    function automatic void area_answer(input int g, input bit pop);
        area_t a;
        area_t next[$];
        bit late;
        late = last_enq[g] + 4 >= cycle;
        foreach (areas[g][i]) begin
            a = areas[g][i];
            if (a.applied > 0) begin
                if (a.popped[0] != pop)
                    continue;
                a.popped = a.popped >> 1;
                a.applied--;
            end else if (late || !area_lookup(a, pop)) begin
                continue;
            end
            area_add(next, a);
        end
        if (next.size() == 0)
            fail($sformatf("no order of the enqueues and dequeue lookups of ring %0d gives this answer", g));
        else
            areas[g] = next;
    endfunction

    // Spill is possible while enabled and the tail area can reach max(HWM, 8)
    function automatic bit spill_possible(input int g);
        int mark;
        mark = (hwm[g] > 8) ? hwm[g] : 8;
        return engine[0] && size[g] > 0 && mark <= max_area(g);
    endfunction

    function automatic void touch(input int g);
        last_change[g] = cycle;
    endfunction

    // WORD STATES
    function automatic bit is_away(input logic [1:0] state);
        return state == SPILLED || state == READING;
    endfunction

    function automatic void set_state(input int g, input int i, input logic [1:0] state);
        away[g / 32] += int'(is_away(state)) - int'(is_away(q[g][i].state));
        q[g][i].state = state;
    endfunction

    function automatic void forget_words(input int g);
        foreach (q[g][i])
            away[g / 32] -= is_away(q[g][i].state);
        q[g].delete();
    endfunction

    // QUERIES FOR THE STIMULUS
    function automatic int words(input int g);
        return q[g].size();
    endfunction

    function automatic int slice_words(input int s);
        int n;
        n = 0;
        for (int g = 32 * s; g < 32 * s + 32; g++)
            n += q[g].size();
        return n;
    endfunction

    // Words of a slice that are in DRAM or on their way back
    function automatic int slice_words_away(input int s);
        return away[s];
    endfunction

    function automatic int total_words();
        int n;
        n = 0;
        for (int g = 0; g < RINGS; g++)
            n += q[g].size();
        return n;
    endfunction

    function automatic int pending_count(input int s);
        return pending[s].size();
    endfunction

    function automatic bit is_loose(input int g);
        return loose[g];
    endfunction

    function automatic int held(input int g);
        return areas[g][0].count[0] + areas[g][0].count[1];
    endfunction

    function automatic int segments(input int g);
        return segs[g].size();
    endfunction

    // A spill of the ring waits for its write response, or a fill read is outstanding
    function automatic bit on_bus(input int g);
        foreach (b_pending_ring[i])
            if (b_pending_ring[i] == g)
                return 1;
        return reads_of(g) > 0;
    endfunction

    function automatic bit rsp_pop(input int s, output rsp_t r);
        if (rsp_log[s].size() == 0)
            return 0;
        r = rsp_log[s].pop_front();
        return 1;
    endfunction

    function automatic void rsp_clear();
        for (int s = 0; s < 4; s++)
            rsp_log[s].delete();
    endfunction

    function automatic void set_stopped(input int g);
        stopped[g] = 1;
    endfunction

    function automatic void clear_counts();
        for (int s = 0; s < 4; s++) begin
            enq_count[s] = 0;
            enq_words[s] = 0;
            deq_count[s] = 0;
            word_count[s] = 0;
            spill_words[s] = 0;
            fill_words[s] = 0;
        end
    endfunction

    // Words of a stopped ring that are in DRAM or behind its segments can never return
    function automatic void discard_stopped(input int g);
        int keep;
        keep = 0;
        while (keep < q[g].size() && q[g][keep].state == ON_CHIP)
            keep++;
        while (q[g].size() > keep)
            away[g / 32] -= is_away(q[g].pop_back().state);
        segs[g].delete();
        owed[g] = 0;
    endfunction

    function automatic void discard_all(input int g);
        forget_words(g);
        segs[g].delete();
        owed[g] = 0;
    endfunction

    function automatic int written_segments(input int g);
        int n;
        n = 0;
        foreach (segs[g][i])
            if (segs[g][i].written)
                n++;
        return n;
    endfunction

    // A word that met a geometry write in flight and was served after it
    function automatic void keep_word(input int g, input logic [63:0] d, input logic [63:0] t);
        word_t w;
        w.data = d;
        w.t = t;
        w.state = ON_CHIP;
        q[g].push_back(w);
        if (!loose[g])
            foreach (areas[g][i])
                areas[g][i].count[areas[g][i].head]++;
        touch(g);
    endfunction

    // RESET
    function automatic void reset_state();
        for (int g = 0; g < RINGS; g++) begin
            q[g].delete();
            segs[g].delete();
            last_slot[g] = -1;
            base[g] = 0;
            size[g] = 0;
            split[g] = 0;
            hwm[g] = 0;
            lwm[g] = 0;
            stopped[g] = 0;
            loose[g] = 0;
            owed[g] = 0;
            area_reset(g);
            last_change[g] = cycle;
            full_prev[g] = 1;
        end
        spill_base = 40'd0;
        engine = 2'd0;
        for (int s = 0; s < 4; s++) begin
            pending[s].delete();
            enq_time[s] = 0;
            away[s] = 0;
        end
        aw_pending.delete();
        w_beats.delete();
        // An access cut by a core reset is answered in it, unseen here
        lite_aw_q.delete();
        lite_w_q.delete();
        lite_ar_q.delete();
        lite_ar_time_q.delete();
        b_pending_ring.delete();
        b_pending_index.delete();
        for (int i = 0; i < 16; i++) begin
            rd_ring[i] = -1;
            rd_beats[i] = 0;
        end
        for (int k = 0; k < 5; k++) begin
            cause_check[k] = 0;
            clear_time[k] = 0;
        end
        clear_pending = 5'd0;
    endfunction

    initial begin
        for (int k = 0; k < 5; k++) begin
            allow_alarm[k] = 0;
            cause_time[k] = 0;
        end
        for (int g = 0; g < RINGS; g++) begin
            flag_skip[g] = 0;
            spill_bursts[g] = 0;
            fill_bursts[g] = 0;
            deq_answers[g] = 0;
            fill_end[g] = 0;
        end
        clear_counts();
        reset_state();
    end

    function automatic void cause(input int k);
        cause_time[k] = cycle;
        cause_check[k] = 1;
    endfunction

    // GEOMETRY WRITE
    function automatic void empty_ring(input int g);
        for (int s = 0; s < 4; s++)
            foreach (pending[s][i])
                if (s * 32 + pending[s][i].ring == g)
                    fail($sformatf("geometry write of ring %0d with a dequeue in flight", g));
        // The ring is busy until its spill responses and fill reads are back
        foreach (b_pending_ring[i])
            if (b_pending_ring[i] == g)
                fail($sformatf("geometry write of ring %0d accepted before the write response of its spill", g));
        for (int id = 0; id < 16; id++)
            if (rd_ring[id] == g)
                fail($sformatf("geometry write of ring %0d accepted with its fill read on ID %0d outstanding", g, id));
        forget_words(g);
        segs[g].delete();
        last_slot[g] = -1;
        stopped[g] = 0;
        owed[g] = 0;
        area_reset(g);
        loose[g] = spill_possible(g);
        touch(g);
    endfunction

    function automatic void reg_write(input logic [15:0] addr, input logic [31:0] data);
        int g;
        int off;
        if (addr >= 16'h1000 && addr < 16'h2000) begin
            g = (addr - 16'h1000) >> 5;
            off = addr[4:0];
            case (off)
                5'h00: begin base[g] = {data[9:3], 3'b000}; empty_ring(g); end
                5'h04: begin size[g] = {data[10:3], 3'b000}; empty_ring(g); end
                5'h08: begin split[g] = {data[10:3], 3'b000}; empty_ring(g); end
                5'h0C: begin hwm[g] = data[10:0]; if (spill_possible(g)) loose[g] = 1; touch(g); end
                5'h10: lwm[g] = data[10:0];
                default: ;
            endcase
        end else begin
            case ({addr[15:2], 2'b00})
                16'h0020: spill_base[31:17] = data[31:17];
                16'h0024: spill_base[39:32] = data[7:0];
                16'h0028: begin
                    engine = data[1:0];
                    for (int r = 0; r < RINGS; r++)
                        if (spill_possible(r)) loose[r] = 1;
                end
                default: ;
            endcase
        end
    endfunction

    // ENQUEUE
    function automatic void do_enqueue(input int s, input int r, input logic [63:0] d);
        int g;
        int target;
        area_t options[$];
        area_t kept[$];
        area_t full[$];
        area_t a;
        word_t w;
        if (count_on)
            enq_count[s]++;
        enq_time[s] = cycle;
        if (r >= RINGS_PER_SLICE) begin
            cause(3);
            return;
        end
        g = s * 32 + r;
        if (size[g] == 0) begin
            cause(3);
            return;
        end
        w.data = d;
        w.t = cycle;
        w.state = ON_CHIP;
        touch(g);
        if (loose[g]) begin
            if (full_prev[g])
                fail($sformatf("stimulus sent to ring %0d of slice %0d with enq_full high on a ring that can spill", r, s));
            q[g].push_back(w);
            if (count_on)
                enq_words[s]++;
            return;
        end

        // Area choice in every state the ring can be in
        last_enq[g] = cycle;
        area_expand(g, options);
        foreach (options[i]) begin
            a = options[i];
            if (a.count[!a.head] == 0 && a.count[a.head] < area_cap(g, a.head))
                target = a.head;
            else
                target = !a.head;
            if (a.count[target] < area_cap(g, target)) begin
                a.count[target]++;
                area_add(kept, a);
            end else begin
                area_add(full, a);
            end
        end

        // Drop
        if (kept.size() == 0) begin
            cause(3);
            if (!full_prev[g])
                fail($sformatf("enqueue to ring %0d of slice %0d dropped although enq_full was low", r, s));
            return;
        end
        if (full.size() > 0 && full_prev[g])
            fail($sformatf("enqueue to ring %0d of slice %0d may or may not be dropped, depending on its dequeues in flight",
                           r, s));
        areas[g] = kept;
        q[g].push_back(w);
        if (count_on)
            enq_words[s]++;
    endfunction

    // DEQUEUE REQUEST
    function automatic void do_dequeue(input int s, input int r);
        deq_t e;
        int g;
        if (count_on)
            deq_count[s]++;
        e.ring = r;
        e.t = cycle;
        e.unused = 0;
        if (r >= RINGS_PER_SLICE) begin
            cause(3);
            pending[s].push_back(e);
            return;
        end
        g = s * 32 + r;
        if (size[g] == 0)
            e.unused = 1;
        else
            in_flight[g]++;
        touch(g);
        pending[s].push_back(e);
    endfunction

    // DEQUEUE RESPONSE
    function automatic void do_response(input int s, input int r, input bit empty, input logic [63:0] d);
        deq_t e;
        int g;
        int pos;
        word_t w;
        rsp_t lr;
        if (pending[s].size() == 0) begin
            fail($sformatf("slice %0d answered a dequeue that was never requested", s));
            return;
        end
        e = pending[s].pop_front();
        if (log_on) begin
            lr.ring = e.ring[5:0];
            lr.empty = empty;
            lr.data = d;
            lr.t_req = e.t;
            lr.t_rsp = cycle;
            rsp_log[s].push_back(lr);
        end
        if (r != e.ring)
            fail($sformatf("slice %0d answered ring %0d for a request to ring %0d", s, r, e.ring));
        if (cycle - e.t < DEQ_LATENCY)
            fail($sformatf("slice %0d answered after %0d cycles, before the pipeline latency", s, cycle - e.t));
        if (count_on && !empty)
            word_count[s]++;
        if (e.ring >= RINGS_PER_SLICE || e.unused) begin
            if (!empty)
                fail($sformatf("slice %0d returned a word for ring %0d, which is unused or out of range", s, e.ring));
            return;
        end
        g = s * 32 + e.ring;
        deq_answers[g]++;
        if (in_flight[g] > 0)
            in_flight[g]--;
        // Hold the flag checks as for an uncontended request answered now
        if (cycle - DEQ_LATENCY > last_change[g])
            last_change[g] = cycle - DEQ_LATENCY;
        if (!empty) begin
            if (q[g].size() == 0) begin
                fail($sformatf("ring %0d of slice %0d returned %016h but holds no word", e.ring, s, d));
                return;
            end
            w = q[g][0];
            if (w.data != d) begin
                pos = -1;
                foreach (q[g][i])
                    if (q[g][i].data == d && pos < 0)
                        pos = i;
                fail($sformatf("ring %0d of slice %0d returned %016h, expected %016h (found at position %0d, %0d words held)",
                               e.ring, s, d, w.data, pos, q[g].size()));
                return;
            end
            // A dequeue held up by contention looks its ring up as late as 4 cycles
            // before its response, so visibility is judged at that lookup
            if (cycle - DEQ_LATENCY - w.t < VIS_EARLIEST)
                fail($sformatf("ring %0d of slice %0d returned a word %0d cycles after its enqueue, before it was visible",
                               e.ring, s, cycle - DEQ_LATENCY - w.t));
            if (w.state == SPILLED || w.state == READING)
                fail($sformatf("ring %0d of slice %0d returned %016h before its segment came back from DRAM", e.ring, s, d));
            if (owed[g] && w.data == owed_data[g] && w.state == ON_CHIP)
                fail($sformatf("ring %0d of slice %0d answered the dequeue of cycle %0d empty at cycle %0d, when its oldest word %016h was on chip and visible, and no spill took that word: the areas had to exchange",
                               e.ring, s, owed_request[g], owed_answer[g], w.data));
            owed[g] = 0;
            away[s] -= is_away(w.state);
            void'(q[g].pop_front());
            if (!loose[g])
                area_answer(g, 1);
        end else if (!loose[g]) begin
            if (q[g].size() > 0 && q[g][0].t + VIS_LATEST <= e.t)
                fail($sformatf("ring %0d of slice %0d answered empty while its oldest word was visible for %0d cycles",
                               e.ring, s, e.t - q[g][0].t - VIS_DELAY));
            area_answer(g, 0);
        end else if (!owed[g] && q[g].size() > 0 && q[g][0].state == ON_CHIP && q[g][0].t + VIS_LATEST <= e.t) begin
            // The oldest word of the ring never left the chip, so it is in the head area or in
            // the tail area with the head area empty and no segment. Either way the answer had to
            // carry it, unless a spill accepted ahead of the lookup took it. That spill shows
            // later on AXI4, so the word is owed to a spill until one takes it.
            owed[g] = 1;
            owed_data[g] = q[g][0].data;
            owed_request[g] = e.t;
            owed_answer[g] = cycle;
        end
    endfunction

    // SPILL SEEN ON AXI4
    function automatic bit decode_segment(input logic [39:0] addr, output int g, output int slot);
        logic [39:0] off;
        int segment;
        off = addr - spill_base;
        if (addr < spill_base || off >= 40'h20000 || addr[5:0] != 0) begin
            fail($sformatf("AXI4 address %010h is outside the spill window at %010h", addr, spill_base));
            return 0;
        end
        // Each slice owns 512 segments, and ring r of it the SLOTS from SLOTS * r
        segment = off[16:6];
        g = 32 * (segment / 512) + (segment % 512) / SLOTS;
        slot = segment % SLOTS;
        if (g % 32 >= RINGS_PER_SLICE) begin
            fail($sformatf("AXI4 address %010h names a ring that does not exist", addr));
            return 0;
        end
        return 1;
    endfunction

    function automatic void spill_done(input logic [39:0] addr);
        int g;
        int slot;
        int first;
        int last_held;
        logic [63:0] w [8];
        seg_t sg;
        for (int k = 0; k < 4; k++) begin
            w[2 * k] = w_beats[k][63:0];
            w[2 * k + 1] = w_beats[k][127:64];
        end
        if (!decode_segment(addr, g, slot))
            return;
        spill_bursts[g]++;
        if (segs[g].size() + reads_of(g) >= SLOTS)
            fail($sformatf("ring %0d spilled with %0d segments already in DRAM or in flight, its share is %0d slots", g,
                           segs[g].size() + reads_of(g), SLOTS));
        if (count_on)
            spill_words[g / 32] += 8;
        if (last_slot[g] >= 0 && slot != (last_slot[g] + 1) % SLOTS)
            fail($sformatf("ring %0d spilled to slot %0d after slot %0d", g, slot, last_slot[g]));
        last_slot[g] = slot;
        if (!loose[g])
            fail($sformatf("ring %0d spilled although the model holds it unable to spill", g));
        // While a segment is out, the ring's words from it on have all passed
        // through DRAM, those of a later segment whose read data came first too
        first = -1;
        last_held = -1;
        foreach (q[g][i]) begin
            if (q[g][i].data == w[0] && first < 0)
                first = i;
            if (q[g][i].state == SPILLED || q[g][i].state == READING || last_held >= 0 && q[g][i].state == FILLED)
                last_held = i;
        end
        if (first < 0) begin
            fail($sformatf("ring %0d spilled word %016h, which the ring does not hold", g, w[0]));
            return;
        end
        if (first + 8 > q[g].size()) begin
            fail($sformatf("ring %0d spilled a segment that runs past its newest word", g));
            return;
        end
        for (int k = 0; k < 8; k++) begin
            if (q[g][first + k].data != w[k])
                fail($sformatf("ring %0d spill word %0d is %016h, expected %016h", g, k, w[k], q[g][first + k].data));
            if (q[g][first + k].state != ON_CHIP)
                fail($sformatf("ring %0d spilled word %016h twice", g, w[k]));
            if (owed[g] && owed_data[g] == w[k])
                owed[g] = 0;
            set_state(g, first + k, SPILLED);
        end
        if (last_held >= 0 && first != last_held + 1)
            fail($sformatf("ring %0d spilled words out of order: segment starts at %0d, last segment ends at %0d",
                           g, first, last_held));
        sg.slot = slot;
        sg.written = 0;
        for (int k = 0; k < 8; k++)
            sg.words[64 * k +: 64] = w[k];
        segs[g].push_back(sg);
        b_pending_ring.push_back(g);
        b_pending_index.push_back(segs[g].size() - 1);
    endfunction

    function automatic int reads_of(input int g);
        int n;
        n = 0;
        for (int id = 0; id < 16; id++)
            if (rd_ring[id] == g)
                n++;
        return n;
    endfunction

    function automatic void write_response(input logic [1:0] resp);
        int g;
        int slot;
        bit found;
        if (b_pending_ring.size() == 0) begin
            fail("AXI4 write response with no spill outstanding");
            return;
        end
        g = b_pending_ring.pop_front();
        void'(b_pending_index.pop_front());
        if (resp != 2'b00)
            cause(4);
        found = 0;
        foreach (segs[g][i])
            if (!segs[g][i].written && !found) begin
                segs[g][i].written = 1;
                found = 1;
            end
    endfunction

    function automatic void read_issued(input logic [3:0] id, input logic [39:0] addr);
        int g;
        int slot;
        int idx;
        if (!decode_segment(addr, g, slot))
            return;
        if (rd_ring[id] >= 0)
            fail($sformatf("read ID %0d reused while outstanding", id));
        idx = -1;
        foreach (segs[g][i])
            if (idx < 0 && segs[g][i].slot == slot)
                idx = i;
        if (idx < 0) begin
            fail($sformatf("ring %0d reads slot %0d, which holds no spilled segment", g, slot));
            return;
        end
        if (idx != 0)
            fail($sformatf("ring %0d reads slot %0d ahead of its oldest segment", g, slot));
        if (!segs[g][idx].written)
            fail($sformatf("ring %0d reads slot %0d before its write response", g, slot));
        rd_ring[id] = g;
        rd_seg[id] = segs[g][idx];
        rd_beats[id] = 0;
        segs[g].delete(idx);
        fill_bursts[g]++;
        foreach (q[g][i])
            for (int k = 0; k < 8; k++)
                if (q[g][i].data == rd_seg[id].words[64 * k +: 64])
                    set_state(g, i, READING);
    endfunction

    function automatic void read_beat(input logic [3:0] id, input logic [127:0] data, input logic [1:0] resp);
        int g;
        g = rd_ring[id];
        if (g < 0) begin
            fail($sformatf("AXI4 read data for ID %0d, which has no read outstanding", id));
            return;
        end
        if (resp != 2'b00)
            cause(4);
        rd_data[id][128 * rd_beats[id] +: 128] = data;
        rd_beats[id]++;
        if (rd_beats[id] == 4) begin
            if (rd_data[id] != rd_seg[id].words)
                fail($sformatf("ring %0d fill data differs from the segment spilled to slot %0d", g, rd_seg[id].slot));
            if (count_on)
                fill_words[g / 32] += 8;
            fill_end[g] = cycle;
            foreach (q[g][i])
                if (q[g][i].state == READING)
                    for (int k = 0; k < 8; k++)
                        if (q[g][i].data == rd_seg[id].words[64 * k +: 64])
                            set_state(g, i, FILLED);
            rd_ring[id] = -1;
        end
    endfunction

    // PER-CYCLE CHECKS
    function automatic void check_flags();
        area_t agree[$];
        bit visible_now;
        bit invisible_now;
        word_t w;
        for (int g = 0; g < RINGS; g++) begin
            if (g % 32 >= RINGS_PER_SLICE) begin
                if (cycle - last_change[g] > 6 && (!enq_full[g] || deq_avail[g]))
                    fail($sformatf("ring %0d of slice %0d, beyond RINGS_PER_SLICE, has enq_full %0d and deq_avail %0d",
                                   g % 32, g / 32, enq_full[g], deq_avail[g]));
                continue;
            end
            if (flag_skip[g])
                continue;
            if (size[g] == 0) begin
                if (cycle - last_change[g] > 6 && !enq_full[g])
                    fail($sformatf("enq_full of unused ring %0d is low", g));
                if (cycle - last_change[g] > 6 && deq_avail[g])
                    fail($sformatf("deq_avail of unused ring %0d is high", g));
                continue;
            end
            if (loose[g] || in_flight[g] != 0 || cycle - last_change[g] <= 6)
                continue;

            // enq_full rules out the area states that disagree with it
            agree.delete();
            foreach (areas[g][i])
                if ((free_enq(g, areas[g][i]) <= ENQ_FULL_MARGIN) == enq_full[g])
                    agree.push_back(areas[g][i]);
            if (agree.size() == 0)
                fail($sformatf("enq_full of ring %0d is %0d with %0d free words", g, enq_full[g], free_enq(g, areas[g][0])));
            else if (agree.size() < areas[g].size())
                areas[g] = agree;
            if (q[g].size() == 0) begin
                if (deq_avail[g])
                    fail($sformatf("deq_avail of ring %0d is high with no word held", g));
            end else begin
                w = q[g][0];
                visible_now = cycle - w.t >= VIS_LATEST + 4;
                invisible_now = cycle - w.t < VIS_EARLIEST;
                if (visible_now && !deq_avail[g])
                    fail($sformatf("deq_avail of ring %0d is low with a visible word", g));
                if (invisible_now && deq_avail[g])
                    fail($sformatf("deq_avail of ring %0d is high before its word is visible", g));
            end
        end
    endfunction

    function automatic void check_alarms();
        string names [5];
        names[0] = "alarm_pointer";
        names[1] = "alarm_ecc_corrected";
        names[2] = "alarm_ecc_uncorrectable";
        names[3] = "alarm_overflow";
        names[4] = "alarm_bus_error";
        for (int k = 0; k < 5; k++) begin
            if (alarms[k] && !alarms_prev[k]) begin
                if (!allow_alarm[k] && !(cause_check[k] || cycle - cause_time[k] <= 2 * ALARM_RISE))
                    fail($sformatf("%s rose with no cause", names[k]));
            end
            if (!alarms[k] && alarms_prev[k]) begin
                if (!clear_pending[k] && cycle - clear_time[k] > 8)
                    fail($sformatf("%s fell with no clear", names[k]));
            end
            if (cause_check[k] && cycle - cause_time[k] == ALARM_RISE) begin
                cause_check[k] = 0;
                if (!alarms[k] && !clear_pending[k] && cycle - clear_time[k] > ALARM_RISE + 8)
                    fail($sformatf("%s is low %0d cycles after its cause", names[k], ALARM_RISE));
            end
        end
        alarms_prev = alarms;
    endfunction

    // AXI4-LITE

    // A write can act before its response, so a ring counts as able to spill from then on
    function automatic void pre_write(input logic [15:0] addr, input logic [31:0] data);
        int g;
        int mark;
        if (addr == 16'h0010)
            clear_pending = data[4:0];
        if (addr == 16'h0028 && data[0])
            for (int r = 0; r < RINGS; r++)
                if (size[r] > 0 && ((hwm[r] > 8) ? hwm[r] : 8) <= max_area(r))
                    loose[r] = 1;
        // Flags of a ring under a register write are not compared
        if (addr >= 16'h1000 && addr < 16'h2000)
            touch((addr - 16'h1000) >> 5);
        if (addr >= 16'h1000 && addr < 16'h2000 && addr[4:0] == 5'h0C) begin
            g = (addr - 16'h1000) >> 5;
            mark = (data[10:0] > 8) ? data[10:0] : 8;
            if (engine[0] && size[g] > 0 && mark <= max_area(g))
                loose[g] = 1;
        end
    endfunction

    function automatic void lite_step();
        logic [35:0] w;
        if (!ctl_rst_n) begin
            lite_aw_q.delete();
            lite_w_q.delete();
            lite_ar_q.delete();
            lite_ar_time_q.delete();
            return;
        end
        if (s_axil_awvalid && s_axil_awready)
            lite_aw_q.push_back({s_axil_awaddr[15:2], 2'b00});
        if (s_axil_wvalid && s_axil_wready)
            lite_w_q.push_back({s_axil_wdata, s_axil_wstrb});
        for (int i = 0; i < lite_aw_q.size() && i < lite_w_q.size(); i++)
            if (lite_w_q[i][3:0] == 4'hF)
                pre_write(lite_aw_q[i], lite_w_q[i][35:4]);
        if (lite_aw_q.size() <= lite_w_q.size() && s_axil_awvalid && s_axil_awready
            || lite_w_q.size() <= lite_aw_q.size() && s_axil_wvalid && s_axil_wready)
            lite_accept_time = cycle;
        if (s_axil_bvalid && s_axil_bready) begin
            lite_resp_time = cycle;
            if (lite_aw_q.size() > 0 && lite_w_q.size() > 0) begin
                w = lite_w_q.pop_front();
                if (s_axil_bresp == 2'b00 && w[3:0] == 4'hF)
                    reg_write(lite_aw_q[0], w[35:4]);
                if (lite_aw_q[0] == 16'h0010)
                    for (int k = 0; k < 5; k++)
                        if (clear_pending[k])
                            clear_time[k] = cycle;
                void'(lite_aw_q.pop_front());
            end else begin
                // The other half was taken before a core reset, which cleared
                // it here, so this SLVERR ends the access
                if (lite_aw_q.size() > 0)
                    void'(lite_aw_q.pop_front());
                if (lite_w_q.size() > 0)
                    void'(lite_w_q.pop_front());
            end
            clear_pending = 5'd0;
        end
        if (s_axil_arvalid && s_axil_arready) begin
            lite_ar_q.push_back({s_axil_araddr[15:2], 2'b00});
            lite_ar_time_q.push_back(cycle);
        end
        if (s_axil_rvalid && s_axil_rready && lite_ar_q.size() > 0) begin
            check_status_read(lite_ar_q.pop_front(), lite_ar_time_q.pop_front());
        end
    endfunction

    function automatic void check_status_read(input logic [15:0] araddr, input logic [63:0] ar_time);
        int g;
        if (araddr < 16'h1000 || araddr >= 16'h2000 || araddr[4:0] != 5'h14)
            return;
        if (s_axil_rresp != 2'b00)
            return;
        g = (araddr - 16'h1000) >> 5;
        if (loose[g] || flag_skip[g] || in_flight[g] != 0 || last_change[g] + 2 >= ar_time)
            return;
        if (s_axil_rdata[10:0] != held(g) || s_axil_rdata[16:11] != 0 || s_axil_rdata[17] != 0)
            fail($sformatf("STATUS of ring %0d reads %08h, expected %0d words held, no segment", g, s_axil_rdata, held(g)));
    endfunction

    // MAIN SAMPLE
    always @(negedge core_clk) begin

        if (!core_rst_n) begin
            if (!in_reset || reset_low_cycles == 0)
                reset_state();
            in_reset = 1;
            seen_reset = 1;
            reset_low_cycles++;
            // The sample before edge k is the (k + 1)th with core_rst_n low
            if (reset_low_cycles > READY_LOW_EDGE)
                reset_took = 1;
            for (int k = 0; k < 5; k++)
                alarms_prev[k] = alarms[k];
        end else begin
            reset_low_cycles = 0;
        end

        // Nothing moves while the core side is in reset
        if (reset_took && in_reset) begin
            if (!core_rst_n && (enq_ready != 0 || deq_ready != 0))
                fail($sformatf("ready high at edge %0d of a core reset (enq %04b deq %04b)",
                               reset_low_cycles - 1, enq_ready, deq_ready));
            if (enq_ready == 0 && deq_ready == 0 && (reset_low_cycles > READY_LOW_EDGE + 1 || core_rst_n))
                slices_in_reset = 1;
            if (deq_rsp_valid != 0 && slices_in_reset)
                fail("dequeue response during a core reset");
        end

        if (seen_reset && in_reset && core_rst_n && (enq_ready != 0 || deq_ready != 0)) begin
            in_reset = 0;
            reset_took = 0;
            slices_in_reset = 0;
            if (alarms != 5'd0)
                fail($sformatf("alarms %05b high after a core reset", alarms));
            alarms_prev = alarms;
            reset_state();
        end

        if (!seen_reset || in_reset) begin
            ready_prev = enq_ready;
        end else begin
            // Registers
            if (ctl_edge_next)
                lite_step();

            // Requests and responses
            for (int s = 0; s < 4; s++) begin
                if (deq_rsp_valid[s])
                    do_response(s, deq_rsp_ring[6 * s +: 6], deq_rsp_empty[s], deq_rsp_data[64 * s +: 64]);
            end
            for (int s = 0; s < 4; s++) begin
                if (enq_valid[s] && enq_ready[s])
                    do_enqueue(s, enq_ring[6 * s +: 6], enq_data[64 * s +: 64]);
                if (deq_valid[s] && deq_ready[s])
                    do_dequeue(s, deq_ring[6 * s +: 6]);
            end

            // AXI4
            if (m_axi_awvalid && m_axi_awready)
                aw_pending.push_back(m_axi_awaddr);
            if (m_axi_wvalid && m_axi_wready) begin
                w_beats.push_back(m_axi_wdata);
                if (m_axi_wlast) begin
                    if (aw_pending.size() == 0)
                        fail("AXI4 write data finished before its address");
                    else if (w_beats.size() != 4)
                        fail($sformatf("AXI4 write burst of %0d beats", w_beats.size()));
                    else
                        spill_done(aw_pending[0]);
                    if (aw_pending.size() > 0)
                        void'(aw_pending.pop_front());
                    w_beats.delete();
                end
            end
            if (m_axi_bvalid && m_axi_bready)
                write_response(m_axi_bresp);
            if (m_axi_arvalid && m_axi_arready)
                read_issued(m_axi_arid, m_axi_araddr);
            if (m_axi_rvalid && m_axi_rready)
                read_beat(m_axi_rid, m_axi_rdata, m_axi_rresp);

            for (int g2 = 0; g2 < RINGS; g2++)
                full_prev[g2] = enq_full[g2];
            check_flags();
            check_alarms();
        end
    end

endmodule
