# Clock domain crossings of the 16-channel block

# resets into their own domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "core reset pin, asynchronous to clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.stage1"]
modes = ["func"]
reason = "fabric reset pin, asynchronous to hclk"

# each domain's synchronized reset, seen by the other domain
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_fabric_reset.stage2"]
modes = ["func"]
reason = "each side returns its half of the handshake to idle while the other side is in reset"

# handshake and interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_bridge.ack", "u_csr.irq_core"]
reason = "four-phase request and acknowledge of the AHB bridge, and the level interrupt into hclk"

# held request and response, loaded through clock gates that the synchronized handshake enables
[[crossing]]
scheme = "qualified"
from = ["u_ahb.haddr_held", "u_ahb.hwrite_held", "u_ahb.hwdata_held"]
reason = "held AHB request, taken into the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.resp_rdata_held", "u_bridge.resp_error_held"]
reason = "held response, taken into the subordinate when the synchronized acknowledge rises"
