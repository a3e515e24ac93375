# CLOCK-DOMAIN CROSSINGS
# Every functional register sits on clk, behind one four-phase handshake from the AHB slave on hclk.

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_q"]
reason = "AHB request level, held until the acknowledge returns; two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.ack_q"]
reason = "core acknowledge level, held until the request falls; two flops on hclk"

[[crossing]]
scheme = "reset"
from = ["u_ahb_slave.hresetn_launch_q"]
reason = "AHB reset, registered once on hclk and synchronized into clk to clear the core side of the handshake"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_n"]
reason = "core reset, synchronized into hclk so that the slave answers ERROR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.addr_q", "u_ahb_slave.write_q", "u_ahb_slave.wdata_q"]
reason = "address, direction and write data are held on hclk while the request is up and sampled on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.result_rdata_q", "u_ahb_slave.result_error_q"]
reason = "read data and error are held on clk while the acknowledge is up and sampled on hclk only after the synchronized acknowledge"

# SCAN INPUTS IN FUNC
# The func constraints leave the scan inputs' setup paths out, which makes them asynchronous here.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan inputs reach only scan multiplexers, whose select scan_en is held low in func; the bench drives them at random in every run and shift times them as data"
