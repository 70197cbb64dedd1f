// A register that synthesis kept for four output bits, as the flow's repair steps can leave it: a buffer
// on the feedback net, a two-level gate in its loop, a hold delay cell on D, a shared port buffer and a
// hold delay cell on the scan path to the next stage. Input of make split-check.
module split_case (core_clk, scan_en, scan_in, scan_out, load, value, m_axi_wstrb);
    input core_clk;
    input scan_en;
    input [0:0] scan_in;
    output [0:0] scan_out;
    input load;
    input value;
    output [3:0] m_axi_wstrb;

    wire a_qn, qn, q, q_fb, load_n, set_n, n1, d_gate, d_hold, q_buf, si_b, b_qn;

    // the scan stage before the register
    SDFHx1_ASAP7_75t_R \u_axi_manager/w_beat[0]$_DFF_P_  (.CLK(core_clk), .D(value), .SE(scan_en), .SI(scan_in[0]), .QN(a_qn));
    // the kept register and its loop: D = q & !load | load & value
    SDFHx1_ASAP7_75t_R \u_axi_manager/m_axi_wstrb[2]$_DFFE_PP_  (.CLK(core_clk), .D(d_hold), .SE(scan_en), .SI(a_qn), .QN(qn));
    INVx2_ASAP7_75t_R _100_ (.A(qn), .Y(q));
    BUFx2_ASAP7_75t_R rebuffer_1 (.A(q), .Y(q_fb));
    INVx1_ASAP7_75t_R _101_ (.A(load), .Y(load_n));
    NAND2xp5_ASAP7_75t_R _102_ (.A(load), .B(value), .Y(set_n));
    NAND2xp5_ASAP7_75t_R _103_ (.A(q_fb), .B(load_n), .Y(n1));
    NAND2xp5_ASAP7_75t_R _104_ (.A(n1), .B(set_n), .Y(d_gate));
    HB1xp67_ASAP7_75t_R eco_hold_0_0 (.A(d_gate), .Y(d_hold));
    // the ports
    BUFx2_ASAP7_75t_R output_2 (.A(q), .Y(m_axi_wstrb[2]));
    BUFx4_ASAP7_75t_R _110_ (.A(q), .Y(q_buf));
    BUFx2_ASAP7_75t_R output_0 (.A(q_buf), .Y(m_axi_wstrb[0]));
    BUFx2_ASAP7_75t_R output_1 (.A(q_buf), .Y(m_axi_wstrb[1]));
    BUFx2_ASAP7_75t_R output_3 (.A(q), .Y(m_axi_wstrb[3]));
    // the scan stage after the register, which also loads its value
    HB1xp67_ASAP7_75t_R eco_hold_1_0 (.A(qn), .Y(si_b));
    SDFHx1_ASAP7_75t_R \u_axi_manager/w_beat[1]$_DFF_P_  (.CLK(core_clk), .D(q), .SE(scan_en), .SI(si_b), .QN(b_qn));
    INVx2_ASAP7_75t_R _120_ (.A(b_qn), .Y(scan_out[0]));
endmodule
