# The kit's Verilog model of this macro has other port names than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta_reg"]
reason = "core_rst_n is asynchronous at the pin and enters only the two-flop reset synchroniser u_core_reset (umb_reset_sync)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.meta_reg", "u_handshake_reset.meta_reg"]
reason = "reg_rst_n is asynchronous and enters only two-flop reset synchronisers, u_reg_reset for reg_clk and u_handshake_reset for the core half of the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_reg", "u_reg_port.core_ack_reg"]
reason = "four-phase register handshake, the request level enters core_clk through u_reg_port.u_request_sync and the acknowledge level returns to reg_clk through u_reg_port.u_ack_sync (two-flop umb_sync each)"

[[crossing]]
scheme = "qualified"
from = ["reg_access_write_reg", "reg_access_address[*]_reg", "reg_access_wdata[*]_reg"]
reason = "u_reg_port.write_held, address_held and wdata_held (named in the netlist after the top-level wires reg_access_write, reg_access_address and reg_access_wdata that they drive) are loaded when the request is raised and held until the acknowledge has returned, and the core side uses them only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_held[*]_reg"]
reason = "read data are held from the core access until the next one, and reg_rdata loads them only once the synchronised acknowledge is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is 28 bits (LOW and HIGH), and unused bits ignore writes as the register map of the interface document states, so synthesis drops the top four held bits"
