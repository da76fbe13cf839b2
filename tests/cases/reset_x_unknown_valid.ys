# spill_valid register replaced by an unknown value

select -set flop w:spill_valid %ci1:+[Q] t:sg13g2_dfrbpq_1 %i
select -assert-count 1 @flop
cutpoint -undef @flop
