tb/gardiner_pa_tb_pkg.sv
tb/clock_source.sv
tb/tile_driver.sv
tb/axi_read_slave.sv
tb/triangle_sink.sv
tb/register_requester.sv
tb/packet_scoreboard.sv
tb/protocol_checks.sv
tb/gardiner_pa_tb.sv
