// The netlist before a register split (module split_case_before) against the one after it (split_case), in
// the functional mode, with random loads from a first load of both: every output must match at every
// cycle. Input of make split-check.
`timescale 1ns / 1ps
module split_register_tb;
    reg core_clk = 1'b0;
    reg scan_en = 1'b0;
    reg [0:0] scan_in = 1'b0;
    reg load = 1'b1;
    reg value = 1'b1;
    wire [3:0] strb_before, strb_after;
    wire [0:0] out_before, out_after;
    integer cycle;
    integer errors = 0;
    integer ones = 0;
    integer seed = 7;

    split_case_before u_before (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(out_before),
                                .load(load), .value(value), .m_axi_wstrb(strb_before));
    split_case u_after (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(out_after),
                        .load(load), .value(value), .m_axi_wstrb(strb_after));

    always #5 core_clk = ~core_clk;

    initial begin
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (cycle >= 2) begin
                if (strb_before !== strb_after || out_before !== out_after) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("MISMATCH cycle %0d: m_axi_wstrb %b before, %b after; scan_out %b before, %b after",
                                 cycle, strb_before, strb_after, out_before, out_after);
                end
                if (strb_before[0] === 1'b1)
                    ones = ones + 1;
            end
            // a load one cycle in four, so that the value is held between loads
            load = cycle == 0 ? 1'b1 : ($random(seed) % 4 == 0);
            value = $random(seed);
        end
        if (errors == 0 && ones > 20 && ones < 380)
            $display("PASS split_register: 398 cycles, outputs equal, the value high in %0d of them", ones);
        else
            $display("FAIL split_register: %0d cycles with outputs different, the value high in %0d", errors, ones);
        $finish;
    end
endmodule
