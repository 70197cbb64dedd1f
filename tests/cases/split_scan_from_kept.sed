# A wrong split for make split-check: the scan stage after the kept register shifts from it again, so the
# chain forks at the kept register; the scan trace must fail
s/eco_hold_1_0 (\.A(\\u_axi_manager\/eco_split_3_qn )/eco_hold_1_0 (.A(qn)/
