// Two registers that synthesis kept for two halves of four output bits: bit 1 for ports 0 and 1 loads the
// value, bit 3 for ports 2 and 3 loads its inverse. Each has its own loop; the two share the load inverter
// and stand one after the other on the scan chain. Input of make split-check.
module split_case (core_clk, scan_en, scan_in, scan_out, load, value, m_axi_wstrb);
    input core_clk;
    input scan_en;
    input [0:0] scan_in;
    output [0:0] scan_out;
    input load;
    input value;
    output [3:0] m_axi_wstrb;

    wire a_qn, load_n, value_n, b_qn;
    wire lo_qn, lo_q, lo_set, lo_d;
    wire hi_qn, hi_q, hi_set, hi_d, hi_buf;

    // the scan stage before the registers, and the shared inputs
    SDFHx1_ASAP7_75t_R \u_axi_manager/w_beat[0]$_DFF_P_  (.CLK(core_clk), .D(value), .SE(scan_en), .SI(scan_in[0]), .QN(a_qn));
    INVx1_ASAP7_75t_R _101_ (.A(load), .Y(load_n));
    INVx1_ASAP7_75t_R _102_ (.A(value), .Y(value_n));
    // ports 0 and 1: D = q & !load | load & value
    SDFHx1_ASAP7_75t_R \u_axi_manager/m_axi_wstrb[1]$_DFFE_PP_  (.CLK(core_clk), .D(lo_d), .SE(scan_en), .SI(a_qn), .QN(lo_qn));
    INVx2_ASAP7_75t_R _110_ (.A(lo_qn), .Y(lo_q));
    AND2x2_ASAP7_75t_R _111_ (.A(load), .B(value), .Y(lo_set));
    AO21x1_ASAP7_75t_R _112_ (.A1(lo_q), .A2(load_n), .B(lo_set), .Y(lo_d));
    BUFx2_ASAP7_75t_R output_0 (.A(lo_q), .Y(m_axi_wstrb[0]));
    BUFx2_ASAP7_75t_R output_1 (.A(lo_q), .Y(m_axi_wstrb[1]));
    // ports 2 and 3: D = q & !load | load & !value, next on the chain
    SDFHx1_ASAP7_75t_R \u_axi_manager/m_axi_wstrb[3]$_DFFE_PP_  (.CLK(core_clk), .D(hi_d), .SE(scan_en), .SI(lo_qn), .QN(hi_qn));
    INVx2_ASAP7_75t_R _120_ (.A(hi_qn), .Y(hi_q));
    AND2x2_ASAP7_75t_R _121_ (.A(load), .B(value_n), .Y(hi_set));
    AO21x1_ASAP7_75t_R _122_ (.A1(hi_q), .A2(load_n), .B(hi_set), .Y(hi_d));
    BUFx4_ASAP7_75t_R _123_ (.A(hi_q), .Y(hi_buf));
    BUFx2_ASAP7_75t_R output_2 (.A(hi_buf), .Y(m_axi_wstrb[2]));
    BUFx2_ASAP7_75t_R output_3 (.A(hi_buf), .Y(m_axi_wstrb[3]));
    // the scan stage after both
    SDFHx1_ASAP7_75t_R \u_axi_manager/w_beat[1]$_DFF_P_  (.CLK(core_clk), .D(hi_q), .SE(scan_en), .SI(hi_qn), .QN(b_qn));
    INVx2_ASAP7_75t_R _130_ (.A(b_qn), .Y(scan_out[0]));
endmodule
