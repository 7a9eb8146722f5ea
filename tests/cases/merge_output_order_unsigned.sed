# Compare the order keys as plain unsigned numbers, so records across the wrap of the tag leave out of order
s/return !(a\[TAG_WIDTH\] ^ b\[TAG_WIDTH\] ^ below(b\[TAG_WIDTH-1:0\], a\[TAG_WIDTH-1:0\]));/return a <= b;/
