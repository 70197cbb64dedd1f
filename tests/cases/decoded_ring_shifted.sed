# The configuration request's decoded ring one ring off its number
s/cfg_hot_q\[r\] <= cfg_req_ring == r\[5:0\];/cfg_hot_q[r] <= cfg_req_ring == r[5:0] + 6'd1;/
