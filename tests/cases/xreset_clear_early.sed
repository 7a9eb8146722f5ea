# Release the port clear with the second synchronizer flop, two edges early
s/^  assign clear = !(second_n \&\& active_n);$/  assign clear = !second_n;/
