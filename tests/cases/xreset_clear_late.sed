# Assert the port clear with the synchronized reset instead of the pin
s/^  assign clear = !(second_n \&\& active_n);$/  assign clear = !active_n;/
