# The reserved slot goes to spill or fill even when the head dequeue is late
s/^      spill_cand := spill_asks\[b\] & (!late_head | spill_owed\[b\]);/      spill_cand := spill_asks[b];/
s/^      fill_cand := fill_ok & (!late_head | fill_owed\[b\]);/      fill_cand := fill_ok;/
