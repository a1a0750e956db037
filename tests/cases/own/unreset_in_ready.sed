# in_ready keeps its unknown start value through the reset
s/in_ready <= 1'b0;/in_ready <= in_ready;/
