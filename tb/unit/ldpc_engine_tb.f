-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/ldpc_schedule_pkg.sv
rtl/clock_gate.sv
rtl/models/fakeregfile_64x64.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeram7_256x32.sv
rtl/posterior_ram.sv
rtl/check_ram.sv
rtl/record_ram.sv
rtl/engine_control.sv
rtl/circulant_shifter.sv
rtl/check_lane.sv
rtl/lane_array.sv
rtl/record_buffer.sv
rtl/message_store.sv
rtl/handoff_output.sv
rtl/unsatisfied_ring.sv
rtl/ldpc_engine.sv
tb/unit/ldpc_engine_tb.sv
