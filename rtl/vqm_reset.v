// Reset pin registers, the AXI4 drain hold and the core reset pipeline.
module vqm_reset (
    input  wire       core_clk,
    input  wire       ctl_clk,
    input  wire       ctl_edge_next,
    input  wire       core_rst_n,
    input  wire       ctl_rst_n,
    input  wire       drain_busy,        // AXI4 manager has something outstanding
    output wire       ctl_rst_sync_n,    // reset of the ctl_clk domain
    output reg        drain_rst_n,       // both resets low together
    output wire       drain_mode,        // no new AXI4 address, drop responses
    output reg        engine_rst_n,
    output reg        regs_rst_n,
    output reg  [3:0] slice_rst_n,
    output wire       core_resetting,    // any stage of the core reset is low
    output reg        core_busy_ctl      // core_resetting, changed on ctl_clk edges only
);

    // PIN REGISTERS
    reg core_rst_pin_q;
    reg ctl_rst_pin_q;

    always @(posedge core_clk) begin
        core_rst_pin_q <= core_rst_n;
    end

    always @(posedge ctl_clk) begin
        ctl_rst_pin_q <= ctl_rst_n;
    end

    assign ctl_rst_sync_n = ctl_rst_pin_q;

    // DRAIN STATE RESET
    always @(posedge core_clk) begin
        drain_rst_n <= core_rst_pin_q | ctl_rst_pin_q;
    end

    // HOLD WHILE DRAINING
    reg hold_n;

    always @(posedge core_clk) begin
        hold_n <= core_rst_pin_q & (hold_n | !drain_busy);
    end

    assign drain_mode = !core_rst_pin_q | !hold_n;

    // PIPELINE TO THE ENGINE, REGISTERS AND SLICES
    // The slices register their reset once more inside and take it at the
    // same edge as the engine, while their fabric readies take it one edge
    // earlier at the pin.
    reg stage_n;

    always @(posedge core_clk) begin
        stage_n      <= hold_n;
        engine_rst_n <= stage_n;
        regs_rst_n   <= stage_n;
        slice_rst_n  <= {4{hold_n}};
    end

    assign core_resetting = !core_rst_pin_q | !hold_n | !stage_n | !engine_rst_n;

    // STATUS FOR THE CTL_CLK SIDE
    always @(posedge core_clk) begin
        if (ctl_edge_next)
            core_busy_ctl <= core_resetting;
    end

endmodule
