# the first-stage operand registers load every tap, valid or not
s/if (tap_take) begin/if (tap_valid) begin/
