# A spill request locks its ring against the exchange of areas at its decision whether it is accepted or refused.
s/(s3_hot_q \& {RINGS_PER_SLICE{spill_ok}})/(s3_hot_q \& {RINGS_PER_SLICE{is_spill}})/
