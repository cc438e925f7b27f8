..
   ============================================================
   interface.rst
   Bushbuck-TCE ports, registers and ordering rules
   ============================================================

==========================
Bushbuck-TCE Interface
==========================

1 Ports
=======

Every port except the clocks and resets is synchronous to the clock named in
the following table. Drivers are BUFx2_ASAP7_75t_R, and loads are 5 fF on AXI
outputs and 10 fF elsewhere.

=======================  ====  =====  ==========================================
Port                     Dir   Clock  Meaning
=======================  ====  =====  ==========================================
``clk``                  in           core clock
``rst_n``                in           core reset, asynchronous assertion
``task_valid``           in    clk    task stream valid
``task_ready``           out   clk    task stream ready
``task_data[127:0]``     in    clk    task word
``count_valid``          out   clk    count stream valid
``count_ready``          in    clk    count stream ready
``count_data[63:0]``     out   clk    count word
``axi_arvalid``          out   clk    AXI4 read address valid
``axi_arready``          in    clk    AXI4 read address ready
``axi_araddr[39:0]``     out   clk    byte address, 64-byte aligned
``axi_arlen[7:0]``       out   clk    beats minus one, at most 15
``axi_arsize[2:0]``      out   clk    always 6 (64 bytes)
``axi_arburst[1:0]``     out   clk    always 1 (INCR)
``axi_arid[3:0]``        out   clk    always 0
``axi_rvalid``           in    clk    read data valid
``axi_rready``           out   clk    read data ready
``axi_rdata[511:0]``     in    clk    read data
``axi_rresp[1:0]``       in    clk    read response
``axi_rlast``            in    clk    last beat of a burst
``axi_rid[3:0]``         in    clk    read ID, not checked
``pclk``                 in           APB clock
``presetn``              in           APB reset, asynchronous assertion
``apb_psel``             in    pclk   select
``apb_penable``          in    pclk   enable
``apb_pwrite``           in    pclk   write
``apb_paddr[11:0]``      in    pclk   byte address
``apb_pwdata[31:0]``     in    pclk   write data
``apb_prdata[31:0]``     out   pclk   read data
``apb_pready``           out   pclk   ready
``apb_pslverr``          out   pclk   error
``scan_en``              in           scan shift enable
``test_mode``            in           test mode
``scan_in[35:0]``        in           scan chain inputs
``scan_out[35:0]``       out          scan chain outputs
=======================  ====  =====  ==========================================

The task and count streams transfer a word in each ``clk`` cycle in which
valid and ready are both 1. ``task_valid`` and ``count_valid`` must not fall
before their transfer, and ``count_data`` holds its word until the transfer.

2 Registers
===========

The registers are 32 bits wide at word-aligned byte addresses. A read of an
unlisted address returns 0, and a write to it is ignored; neither raises
PSLVERR. Bits outside a register's fields read 0, and writes to them are
ignored. Every access that the core carries out takes at least four ``pclk``
cycles, because it is carried out in the ``clk`` domain. One refused with
PSLVERR during a core reset can end in two. All registers are in the ``clk``
domain and return to the values shown at a core reset. The registers are
listed in the following table.

=======  =====================  ======  =======  =================================
Offset   Name                   Access  Reset    Fields
=======  =====================  ======  =======  =================================
0x000    ``ID``                 RO      see      7:0 ``LANES``, 15:8 slices (4),
                                                 31:16 0x7CE1
0x004    ``CTRL``               RW      0        0 ``ENABLE`` (dispatch runs;
                                                 the queue takes tasks whatever
                                                 its value), 1 ``DRAIN`` (write
                                                 1 starts a drain, reads 0), 2
                                                 ``PERF_CLEAR`` (write 1 clears
                                                 the performance counters,
                                                 reads 0)
0x008    ``STATUS``             RO      0x9      0 ``INIT`` (count clear sweep
                                                 running), 1 ``DRAIN``, 2
                                                 ``FILL``, 3 ``IDLE`` (every
                                                 accepted task has returned
                                                 its result and been
                                                 accumulated; free while a
                                                 fill or a drain runs)
0x00C    ``GALLOP_RATIO``       RW      0        3:0 ratio, 0 disables galloping
0x010    ``WINDOW_BASE``        RW      0        31:0 first vertex of the count
                                                 window
0x020    ``FILL_ADDR_LO``       RW      0        31:6 address bits 31:6
0x024    ``FILL_ADDR_HI``       RW      0        7:0 address bits 39:32
0x028    ``FILL_DEST``          RW      0        8:0 first beat, 17:16 slice
0x02C    ``FILL_BEATS``         RW      0        9:0 number of beats
0x030    ``FILL_CTRL``          RW      0        0 ``GO`` (write 1 starts,
                                                 reads 0), 1 ``BUSY`` (RO), 2
                                                 ``ERROR`` (write 1 clears), 3
                                                 ``REJECT`` (write 1 clears)
0x034    ``FILL_ERRORS``        RC      0        31:0 beats with an error
                                                 response
0x038    ``FILL_ERROR_BEAT``    RO      0        8:0 beat index of the first
                                                 error since ``ERROR`` was
                                                 cleared
0x040    ``REJECT_RESERVED``    RC      0        31:0 tasks rejected for
                                                 reserved bits
0x044    ``REJECT_RANGE``       RC      0        31:0 tasks rejected for range
0x048    ``REJECT_SLICE``       RC      0        31:0 tasks rejected for naming
                                                 two slices
0x04C    ``REJECT_WINDOW``      RC      0        31:0 tasks rejected for having
                                                 no endpoint in the window
0x050    ``DROP_ENDPOINT``      RC      0        31:0 endpoints outside the
                                                 window
0x060    ``ECC_INJECT_LO``      RW      0        31:0 mask of codeword bits 31:0
0x064    ``ECC_INJECT_HI``      RW      0        6:0 mask of codeword bits 38:32,
                                                 31 ``ARM``
0x068    ``ECC_CORRECTED``      RC      0        31:0 single errors corrected
0x06C    ``ECC_UNCORRECTED``    RC      0        31:0 double errors detected
0x070    ``ECC_POISON_VERTEX``  RO      0        31:0 vertex of the last double
                                                 error
0x080    ``PERF_TASKS``         RO      0        31:0 results taken by the
                                                 accumulator
0x084    ``PERF_IDS``           RO      0        31:0 IDs consumed while every
                                                 lane holds a task
0x088    ``PERF_CYCLES``        RO      0        31:0 cycles in which every lane
                                                 holds a task
=======  =====================  ======  =======  =================================

``STATUS`` reads 0x9 (``INIT`` and ``IDLE``) after a reset and 0x8 once the
clear sweep ends, about 2,048 ``clk`` cycles later. RC registers are
read-only counters that any write clears. They saturate at
0xFFFF_FFFF. A ``FILL_CTRL.GO`` with ``FILL_BEATS`` of 0, with first beat plus
beats above 512, or while ``BUSY`` is 1, is ignored and sets ``REJECT``.
Writing ``ECC_INJECT_HI`` with bit 31 set arms the injection: the mask is
XORed into the codeword of the next update's write, and ``ARM`` then clears.
``GALLOP_RATIO`` and ``WINDOW_BASE`` must be changed only while
``STATUS.IDLE`` is 1.

3 Ordering where requests meet
==============================

The outcome where two requests meet on one address or resource is given in
the following table.

==========================================  ====================================
Case                                        Outcome
==========================================  ====================================
probe, refill and stream on one bank        one grant per cycle: probe, then
                                            refill, then stream; in stepping B
                                            a refill that waited through a
                                            probe grant wins the next cycle
two lanes on one bank, same class           round robin from the lane after the
                                            last winner of that class
two updates of one vertex in flight         both are applied; the later reads
                                            the earlier's sum by forwarding
updates during a drain                      held until the drain ends; the
                                            drain reports the counts before it
APB access during a core reset              PSLVERR, no effect
APB access and core reset released          PSLVERR possible at the first three
                                            ``pclk`` edges, then normal
task or count transfer as ``rst_n`` falls   taken on both sides if at the first
                                            ``clk`` edge after the fall, then
                                            dropped with the core's tasks and
                                            counts; none at later edges
fill into a bank that lanes read            the order of the fill's writes and
                                            the lanes' reads is free; a task
                                            that reads a region being filled
                                            has an undefined result
two results in one cycle                    the accumulator takes them in slice
                                            order, rotating, and the order of
                                            updates of different vertices is
                                            free
src equal to dst                            the vertex is updated twice
==========================================  ====================================
