# Setting writes that the packet handler sends

[tasks]
proof
selftest

[options]
mode prove
proof: depth 4
selftest: depth 12
selftest: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang rcal_pkg.sv rcal_packet.sv m99_packet.sv --top m99_packet_check
selftest: read_slang rcal_pkg.sv rcal_packet.sv m99_packet.sv --top m99_packet_check -G ONLY_OFFSET=8'h45
prep -top m99_packet_check

[files]
../../rtl/rcal_pkg.sv
../../rtl/rcal_packet.sv
m99_packet.sv
