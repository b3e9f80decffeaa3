Core test block
===============

Ports
-----

Every bus port is timed on ``bus_clk`` as it leaves the block: outputs change
after a rising edge of ``bus_clk`` and inputs are sampled on a rising edge.

==================  =====  =====  ==================================================================
Port                Dir    Width  Function
==================  =====  =====  ==================================================================
core_clk            in     1      core clock, period P
test_clk            in     1      test clock, selected at the root mux when test_mode is 1
test_mode           in     1      1 selects test_clk and opens every clock gate (static)
core_rst_n          in     1      core reset, asserted low asynchronously, released through a synchronizer
bus_rst_n           in     1      bus-domain reset, asserted low asynchronously, released through a synchronizer
bus_clk             out    1      the divide-by-two bus clock, forwarded
bus_req_valid       out    1      a request is offered
bus_req_ready       in     1      the request is accepted on an edge where both are 1
bus_req_write       out    1      1 for a write, 0 for a read
bus_req_burst       out    1      1 for a four-word line read, first word at the aligned address
bus_req_addr        out    32     byte address
bus_req_wdata       out    32     write data
bus_req_wstrb       out    4      byte enables of a write
bus_rsp_valid       in     1      one read data word is delivered
bus_rsp_rdata       in     32     read data
==================  =====  =====  ==================================================================

Writes are posted and get no response. Read responses come back in order,
one word per ``bus_rsp_valid`` edge, and at most one read is outstanding.
