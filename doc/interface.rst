Interface
=========

This document gives what is seen at the ports and registers of the
compensator, fully enough to verify from. The link frames, the datapath
arithmetic and the allocation rules are in *Uplink Doppler compensator
specification*, and the pins, banks and clocks in *Pins, banks and clocks*.


Ports
-----

The top-level module is ``dfc_top``. Each LVDS pair is a single port on its
true (P) pin, with the complement pin implied by the I/O type.

==============  =====  ==========  =========================================
Port            Dir    I/O type    Function
==============  =====  ==========  =========================================
radio_clk       in     LVDS 2.5 V  forwarded radio clock, 122.88 MHz
radio_data[3:0] in     LVDS 2.5 V  radio data lanes, 491.52 Mb/s
radio_frame     in     LVDS 2.5 V  radio frame lane, 491.52 Mb/s
bb_clk          out    LVDS 2.5 V  forwarded baseband link clock, 122.88 MHz
bb_data[2:0]    out    LVDS 2.5 V  baseband data lanes, 491.52 Mb/s
bb_frame        out    LVDS 2.5 V  baseband frame lane, 491.52 Mb/s
ref_clk         in     LVCMOS33    30.72 MHz reference
reset_n         in     LVCMOS33    external reset, active low
spi_sck         in     LVCMOS33    SPI clock, up to 25 MHz
spi_cs_n        in     LVCMOS33    SPI chip select, active low
spi_mosi        in     LVCMOS33    SPI data in
spi_miso        out    LVCMOS33    SPI data out, high impedance while
                                   spi_cs_n is high
irq_n           out    LVCMOS33    interrupt, active low
==============  =====  ==========  =========================================


SPI frame
---------

The SPI slave uses mode 0: the host changes MOSI on the falling edge of SCK
and the compensator samples it on the rising edge, and MISO changes on the
falling edge. Each frame between the falling and the rising edge of CS_N
carries one access, most significant bit first.

=========  ===========================================================
SCK cycle  Content
=========  ===========================================================
1          read (1) or write (0)
2 to 16    word address, 15 bits
17 to 48   write: data, 32 bits
17 to 24   read: turnaround, MISO low
25 to 56   read: data, 32 bits
=========  ===========================================================

A write takes effect once all 48 bits have been received. A frame that ends
early has no effect. Registers are 32 bits wide, and bits not named below read
as zero and ignore writes.


Register map
------------

==========================  ======  ==========================================
Word address                Access  Register
==========================  ======  ==========================================
0x0000                      RO      ID, 0xCA7ADFC0
0x0001                      RO      VERSION
0x0002                      RW      CONTROL
0x0003                      RO      STATUS
0x0004                      W1C     IRQ_STATUS
0x0005                      RW      IRQ_ENABLE
0x0006                      W       COMMIT, bits 3:0 target subframe
0x0007                      RW      UNTRACKED_OFFSET, bits 15:0 signed Hz
0x0010 to 0x001F            RO      counters
0x0100 + 16u + w            RW      shadow allocation of user u (0 to 4)
0x0400 + 64p + 4t + w       RW      NCO schedule, path p (0 to 4),
                                    symbol t (0 to 13), used in host
                                    schedule mode
==========================  ======  ==========================================

Shadow allocation words of user *u*:

=====  =======  ==============================================================
Word   Bits     Field
=====  =======  ==============================================================
0      0        tracked
0      1        new, the user's loop is reset at this subframe
0      14:8     first PRB, 0 to 99
0      22:16    PRB count, 0 (no allocation this subframe) to 100
1, 2   4:0      DMRS sequence group u, slot 0 (word 1) and slot 1 (word 2)
1, 2   5        DMRS base sequence number v
1, 2   11:8     DMRS cyclic shift n_cs, 0 to 11
3, 5   31:0     base sequence phases n = 0 to 15 of slot 0 (word 3) and
                slot 1 (word 5), two bits each, phase n in bits 2n+1:2n
4, 6   15:0     base sequence phases n = 16 to 23, same coding
=====  =======  ==============================================================

The phase code *c* stands for the QPSK phase (2c - 3)π/4 of the base sequence
of one- and two-PRB allocations. Allocations of three PRBs and more use the
Zadoff-Chu sequence of group *u* and number *v*, and ignore words 3 to 6.

NCO schedule words of path *p* and symbol *t*:

=====  =======  ==================================
Word   Bits     Field
=====  =======  ==================================
0      31:0     P
1      31:0     F bits 31:0
2      7:0      F bits 39:32
2      31:16    R
=====  =======  ==================================
