# Hold the root gate's test enable high, so the gate never closes
s/    \.test_enable(scan_mode),/    .test_enable(1'b1),/
