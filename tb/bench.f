tb/bench_pkg.sv
tb/test_program_pkg.sv
tb/link_driver.sv
tb/spi_master.sv
tb/frame_monitor.sv
tb/bluff_tst_tb.sv
