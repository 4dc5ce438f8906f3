# flow settings whose SRAM clock latencies leave out the 64x28 shape
set macro_clock_latency {fakeregfile_128x64 45.0 fakeregfile_64x64 42.0}
