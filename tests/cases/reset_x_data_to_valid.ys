# spill_valid register loads a hit data bit with no reset or valid in its path

cd toa_partition
select -assert-count 1 w:spill_valid %ci1:+[Q] t:sg13g2_dfrbpq_1 %i c:u_spill_requester.spill_valid_reg %i
connect -port u_spill_requester.spill_valid_reg D hit_data[0]
cd
