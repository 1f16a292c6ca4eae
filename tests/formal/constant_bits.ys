# Proofs of the compressor bits that the input range holds at zero

# Bit 4 of row 1 of the first magnitude compressor
read_slang rtl/dpd_arith_pkg.sv rtl/dpd_compressor.sv rtl/dpd_magnitude.sv --top dpd_magnitude
setattr -set keep 1 w:rows
proc
flatten
memory
sat -seq 1 -prove rows[36] 1'b0 -verify

# Top bit of each carry row of frac * x
design -reset
read_slang rtl/dpd_arith_pkg.sv rtl/dpd_compressor.sv rtl/dpd_cmul.sv rtl/dpd_static.sv --top dpd_static
setattr -set keep 1 w:pair
proc
flatten
memory
sat -seq 1 -prove pair[71] 1'b0 -prove pair[95] 1'b0 -verify
