.. --------------------------------------------------------------------
.. interface.rst
.. Ports, stream formats and reset behaviour of schio
.. --------------------------------------------------------------------

==========================
Schio-LDPC Interface
==========================

1 Ports
=======

The block ``schio`` has two clock domains. The core clock ``clk`` runs the decoder at
1.1 GHz, and the front-end clock ``fe_clk`` at 400 MHz clocks only the slot input port.
The two clocks are asynchronous. Outside a reset, ``fe_clk`` may stop between any two edges,
and no beat is lost. Where the input FIFO was full and drained meanwhile, ``s_ready`` is seen
high by the fourth edge after the restart. The ports are listed below.

======================  ====  =====  ========  ==================================================
Port                    Dir   Width  Clock     Function
======================  ====  =====  ========  ==================================================
``clk``                 in    1                core clock, 909 ps
``rst_n``               in    1      async     core reset, active low
``fe_clk``              in    1                front-end clock, 2,500 ps
``fe_rst_n``            in    1      async     front-end reset, active low
``s_valid``             in    1      fe_clk    slot stream beat valid
``s_ready``             out   1      fe_clk    slot stream beat accepted
``s_data``              in    64     fe_clk    slot stream beat
``s_last``              in    1      fe_clk    last beat of a packet
``m_valid``             out   1      clk       decoded beat valid
``m_ready``             in    1      clk       decoded beat accepted
``m_data``              out   64     clk       decoded bits
``m_last``              out   1      clk       last beat of a frame (beat 47)
``scan_en``             in    1      both      scan shift enable
``scan_in``             in    16     both      scan chain inputs
``scan_out``            out   16     both      scan chain outputs, tied low in RTL
======================  ====  =====  ========  ==================================================

Both streams follow the valid/ready rule. A beat is transferred on a rising edge of its
clock at which valid and ready are both high. Once ``m_valid`` is asserted, it stays high and
``m_data`` and ``m_last`` stay constant until the beat is transferred or the core side enters
reset (section 4.2). The block puts no such demand on the slot stream, and ``s_ready`` may be
high while ``s_valid`` is low.

2 Slot stream
=============

2.1 Packets
-----------

The slot stream carries packets. A packet is a header beat followed by its payload, and
``s_last`` is high on its last beat and low on every other beat. The header's top byte gives
the packet type. The other header bits are ignored.

==================  =====================  ==================================================
Type (bits 63:56)   Packet                 Length
==================  =====================  ==================================================
``8'h01``           frame                  header and exactly 1,024 symbol beats
``8'h02``           configuration          header and exactly one configuration beat
any other value     unknown                discarded up to and including its ``s_last`` beat
==================  =====================  ==================================================

2.2 Symbol beats
----------------

Symbol beat n (0 to 1,023) of a frame carries PPM symbol n. Bits 4k+3 to 4k hold the 4-bit
unsigned metric of slot k (0 to 15). A larger metric means that the pulse is more likely in
that slot. Every value is legal.

2.3 Configuration beat
----------------------

The configuration beat has the fields below. Bits 63 to 40 are ignored.

==========  ===============  ===========  =======  =============================================
Bits        Field            Legal range  Default  Meaning
==========  ===============  ===========  =======  =============================================
3:0         exchanges        1 to 4       4        demapper exchange passes per frame
7:4         iterations       1 to 4       2        decoder iterations after each exchange pass
15:8        scale            1 to 255     16       slot metric scale, unsigned, 4 fraction bits
39:16       correction       any          below    eight 3-bit max* correction entries
==========  ===============  ===========  =======  =============================================

Correction entry i sits in bits 16+3i+2 to 16+3i, and the default entries 0 to 7 are 5, 3, 2,
1, 1, 0, 0, 0. A beat with any field outside its legal range is discarded whole, and the
previous values stay.

The table above holds for ``schio``, ``schio-eco`` and ``schio-fast``. The level
``schio-fast-metal``, the 1.2 GHz grade with the eight-iteration revision of release 1.3, and the
compact derivative ``schio-compact`` of release 1.4 differ in one field, listed below.

==========  ===============  ======================================  ================================
Bits        Field            Legal range, other levels               ``schio-fast-metal``,
                                                                     ``schio-compact``
==========  ===============  ======================================  ================================
7:4         iterations       1 to 4                                  1 to 8
==========  ===============  ======================================  ================================

In those levels a beat with ``iterations`` 0 or 9 to 15 is discarded whole, and the previous values
stay. The default stays 2. More iterations lengthen the frame interval, which specification
section 16.2 gives for each setting.

2.4 Acceptance rules
--------------------

The rules below decide what a packet does.

* A configuration applies to every frame whose header is accepted after the configuration
  beat. Each frame keeps the configuration captured at its header, so a change never reaches
  a frame already received.
* A frame packet whose ``s_last`` comes before symbol beat 1,023, or is missing on it, is
  dropped whole. Its frame buffer is released, and no output is produced for it. With a
  missing ``s_last`` the rest of the packet is discarded up to its ``s_last``.
* A configuration packet whose ``s_last`` is on the header, or missing on the configuration
  beat, is dropped whole and changes nothing.
* Frames are decoded and sent in the order in which their headers were accepted.

The block holds two frame buffers. A frame header without ``s_last`` is taken only when a
buffer is free. While both hold frames, such a header waits in the parser's input register,
exactly eight beats behind it are accepted into the input FIFO, and ``s_ready`` is then low. A
buffer is released at the ``clk`` edge at which the last block column of its frame is read from
the posterior memory, and ``s_ready`` is seen high again within five ``fe_clk`` cycles after
that. The read-out runs at most four beats ahead of the last beat transferred, so block column
94 is read only after beat 43 has been transferred, and column 95 at the next edge. With
``m_ready`` held high, a full-rate stream is therefore throttled only by the decoder.

2.5 Packet start marking
------------------------

Because every byte is a legal slot metric, a header cannot be recognised by content. The
front-end side marks the first beat of each packet. It follows ``s_last`` from the front-end
reset on: the first beat accepted after ``fe_rst_n`` is released is marked, and after every
accepted beat with ``s_last`` high the next accepted beat is marked. A core reset does not
change this tracking, so a packet cut by a core reset is followed to its ``s_last``. The core
side discards beats until a marked beat after any reset, so the rest of a cut packet is
discarded. A marked beat that arrives inside a packet ends that packet as malformed (early
``s_last`` on the previous beat cannot happen, so this only follows a front-end reset).

3 Decoded stream
================

A frame leaves as 48 beats. Beat k (0 to 47) carries decoded bits 64k to 64k+63, bit i of
``m_data`` being codeword bit 64k+i. ``m_last`` is high on beat 47 and low on every other
beat. A decoded bit is 1 when its final posterior is negative. Codeword bits 0 to 3,071 are
the information bits (block columns 0 to 95).

4 Resets
========

4.1 Reset sequence
------------------

Both reset pins are sampled by two-flop synchronizers on ``fe_clk``, and every step of a
reset happens on a rising edge of one clock, so no output changes between clock edges. Edges
are counted from the first rising edge of ``fe_clk`` after the pin falls or rises, and a step
at an edge is the value seen at that edge. Where a synchronizer's first stage resolves late,
each step below comes one ``fe_clk`` edge later.

====  ==============================================================================
Edge  Step after the pin falls
====  ==============================================================================
1, 2  the pin is sampled and a beat can be accepted, and the reset does not lower
      ``s_ready`` before edge 3 (a FIFO that fills still lowers it, section 2.4)
3     ``s_ready`` is seen low from this edge until the release, and the core side is
      told. Its registers take their reset values at the third ``clk`` edge after this
      edge (the fourth where its synchronizer resolves late), so under ``rst_n`` a
      stalled ``m_valid`` is seen low from the fourth (fifth) ``clk`` edge
====  ==============================================================================

Beats accepted on edges 1 and 2 are accepted before the reset takes effect. The core side
enters reset only after ``s_ready`` is low, so no beat is accepted while any logic behind the
port is in reset. Until the core side enters reset it works on, and the output port can still
transfer beats. The core side is in reset at the latest 10 ns plus four ``clk`` cycles after
the pin falls.

A reset must hold its pin low for at least three cycles of the slower clock (7.5 ns), with
both clocks running. Once sampled, the request is held in ``fe_clk`` until the core side has
answered, so both sides always complete the sequence. After power-up both pins must be
asserted together, because only ``fe_rst_n`` sets up the packet start marking.

When the later of the two pins rises, the core side leaves reset first, and the FIFO write
side is released only after the front end has seen that, through a two-flop synchronizer.
``s_ready`` is seen high at edge 6 to 8 after the later pin rises, at edge 8 only after a
pulse shorter than four ``fe_clk`` cycles. Where synchronizers on the way resolve late, it is
seen high by edge 11 at the latest. A beat offered on the first edge at which ``s_ready`` is
high is accepted.

4.2 Core reset
--------------

``rst_n`` low clears every frame buffer, any frame in decoding or output, and the
configuration (back to the defaults of section 2.3). It holds ``m_valid`` low from the edge
at which the core side enters reset, and it clears the input FIFO on both sides. Every beat
accepted before ``s_ready`` fell is therefore lost, including those on edges 1 and 2. After
``rst_n`` rises, ``m_valid`` stays low until a new frame has been decoded.

The sender keeps to the valid/ready rule across a core reset and continues the packet in
progress once ``s_ready`` is high again. The front end's packet tracking is not reset (section
2.5), so the rest of that packet is discarded and the next packet is decoded. A frame in output
can end without ``m_last`` when the core side enters reset, and later frames are decoded with
the default configuration. Whoever asserts ``rst_n`` must therefore have the configuration sent
again and must reset or realign the output's receiver with it.

4.3 Front-end reset
-------------------

``fe_rst_n`` low clears the input FIFO on both sides and drops the packet that the core side
is receiving, releasing its frame buffer. Beats still held in the FIFO when the core side
enters reset are dropped with it. The parser takes a beat at the fifth ``clk`` edge after
the port accepts it (the sixth where a synchronizer resolves late), except the beats behind a
frame header that waits for a buffer. A packet whose last beat was accepted before
``fe_rst_n`` fell is therefore kept, unless it waits in the FIFO behind a frame header that
has no buffer. The configuration in force, frames already in a buffer, a frame in decoding and
the output port are not affected.

``fe_rst_n`` resets the sender as well. The sender must hold ``s_valid`` low from the first
``fe_clk`` edge after ``fe_rst_n`` falls until the pin rises, and the first beat that it offers
afterwards must be a packet header. A packet cut by ``fe_rst_n`` is abandoned and never
continued. A sender that continued it would have its next beat marked as a header (section
2.5), so two remaining symbol beats could be taken as a configuration packet.

5 Shared resources
==================

The outcome where two requests meet on one address or resource is fixed as follows.

========================================  ==================================================
Resource                                  Rule
========================================  ==================================================
posterior word, read and write together   the decoder never reads a block column that has a
                                          write pending: the read waits (scoreboard), so a
                                          read always returns the last written value
posterior memory, phases                  exchange passes, decoder iterations and output
                                          read-out never overlap
slot-metric RAM                           the input unit writes one frame buffer while the
                                          demapper reads the other; a RAM never sees a read
                                          and a write in one cycle
demapper LLR RAM                          read on one cycle parity and written on the other
check-record RAM                          one access per cycle, reads of the next layer and
                                          writes of the finished layer alternate
configuration against frames in flight    captured per frame at its header (section 2.4)
frame buffers                             filled and decoded in order of arrival
========================================  ==================================================
