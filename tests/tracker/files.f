../../rtl/dpc_pkg.sv
../../rtl/dpc_clock_gate.sv
../../rtl/dpc_secded_encode.sv
../../rtl/dpc_secded_decode.sv
../../rtl/dpc_ram_128x64.sv
../../rtl/dpc_cam.sv
../../rtl/dpc_tracker.sv
../../tb/dpc_fault_pkg.sv
../../model/fakeregfile_128x64.sv
../../tests/tracker/dpc_tracker_tb.sv
