// A register that synthesis kept for four output bits, as synthesis writes it: the inverter from QN, one
// AO21 that holds the value, a buffer for each port, and the next scan stage shifting from QN. Input of
// make split-check.
module split_case (core_clk, scan_en, scan_in, scan_out, load, value, m_axi_wstrb);
    input core_clk;
    input scan_en;
    input [0:0] scan_in;
    output [0:0] scan_out;
    input load;
    input value;
    output [3:0] m_axi_wstrb;

    wire a_qn, qn, q, load_n, set, d, b_qn;

    SDFHx1_ASAP7_75t_R \u_axi_manager/w_beat[0]$_DFF_P_  (.CLK(core_clk), .D(value), .SE(scan_en), .SI(scan_in[0]), .QN(a_qn));
    // D = q & !load | load & value
    SDFHx1_ASAP7_75t_R \u_axi_manager/m_axi_wstrb[1]$_DFFE_PP_  (.CLK(core_clk), .D(d), .SE(scan_en), .SI(a_qn), .QN(qn));
    INVx2_ASAP7_75t_R _100_ (.A(qn), .Y(q));
    INVx1_ASAP7_75t_R _101_ (.A(load), .Y(load_n));
    AND2x2_ASAP7_75t_R _102_ (.A(load), .B(value), .Y(set));
    AO21x1_ASAP7_75t_R _103_ (.A1(q), .A2(load_n), .B(set), .Y(d));
    BUFx2_ASAP7_75t_R output_0 (.A(q), .Y(m_axi_wstrb[0]));
    BUFx2_ASAP7_75t_R output_1 (.A(q), .Y(m_axi_wstrb[1]));
    BUFx2_ASAP7_75t_R output_2 (.A(q), .Y(m_axi_wstrb[2]));
    BUFx2_ASAP7_75t_R output_3 (.A(q), .Y(m_axi_wstrb[3]));
    SDFHx1_ASAP7_75t_R \u_axi_manager/w_beat[1]$_DFF_P_  (.CLK(core_clk), .D(q), .SE(scan_en), .SI(qn), .QN(b_qn));
    INVx2_ASAP7_75t_R _120_ (.A(b_qn), .Y(scan_out[0]));
endmodule
