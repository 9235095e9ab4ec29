Saola-OOT interface
===================

This is what you see at the ports and registers of the block. Behaviour behind the ports is described in
*Saola-OOT specification*, whose terms (crossing, tick, phase, ``E``, slot, candidate) are used here.

Top-level ports
---------------

All signals are active high unless their name ends in ``_n``. Inputs are sampled and outputs launched on the rising edge of
the clock given.

==================  ====  =====  ==========  ==================================================================
port                dir   width  clock       function
==================  ====  =====  ==========  ==================================================================
``clk_core``        in    1      \-          core clock, 120.24 MHz
``clk_ctrl``        in    1      \-          control clock, 60.12 MHz, ``clk_core`` divided by two, edges aligned
``clk_link``        in    1      \-          link clock, 40.08 MHz, asynchronous
``rst_core_n``      in    1      async       core reset
``rst_ctrl_n``      in    1      async       control reset
``rst_link_n``      in    1      async       link reset
``link_data``       in    512    clk_link    station ``k`` (``4p + s``) word at ``[32k+31:32k]``
``link_valid``      in    16     clk_link    station ``k`` word is valid
``link_bc0``        in    16     clk_link    station ``k`` word is crossing 0
``bc0``             in    1      clk_core    crossing-zero marker, one cycle per orbit
``frame_data``      out   66     clk_core    output frame, held for three cycles (fewer when cut short)
``frame_start``     out   1      clk_core    high in the first cycle of each frame
``axi_awaddr``      in    12     clk_ctrl    write address
``axi_awvalid``     in    1      clk_ctrl
``axi_awready``     out   1      clk_ctrl
``axi_wdata``       in    32     clk_ctrl
``axi_wstrb``       in    4      clk_ctrl    byte strobes
``axi_wvalid``      in    1      clk_ctrl
``axi_wready``      out   1      clk_ctrl
``axi_bresp``       out   2      clk_ctrl    00 OKAY, 10 SLVERR
``axi_bvalid``      out   1      clk_ctrl
``axi_bready``      in    1      clk_ctrl
``axi_araddr``      in    12     clk_ctrl    read address
``axi_arvalid``     in    1      clk_ctrl
``axi_arready``     out   1      clk_ctrl
``axi_rdata``       out   32     clk_ctrl
``axi_rresp``       out   2      clk_ctrl    00 OKAY, 10 SLVERR
``axi_rvalid``      out   1      clk_ctrl
``axi_rready``      in    1      clk_ctrl
``scan_en``         in    1      \-          scan shift enable, 0 in functional mode
``scan_mode``       in    1      \-          scan mode, bypasses the reset synchronizers, 0 in functional mode
``scan_in``         in    40     own chain   chains 0 to 31 enter the partitions (8 each), 32 to 39 the top
``scan_out``        out   40     own chain   low until the chains are stitched
==================  ====  =====  ==========  ==================================================================

The frame's format is given in the specification (*Frame output*). ``frame_data`` and ``frame_start`` are low during a core
reset. The frame of crossing ``X`` starts at edge ``E + 4 + 3 (X + FRAME_LATENCY)``, where ``E`` is the edge at which the
aligning ``bc0`` was sampled.

Partition ports
---------------

The partition's ports are seen only inside the top. ``FC`` is ``FIT_CANDIDATES``. Every ``clk_core`` data port is
registered on both sides of the boundary, and the link ports pass through the top's input buffers unregistered.

======================  ====  ======  ==========  ==========================================================
port                    dir   width   clock       function
======================  ====  ======  ==========  ==========================================================
``clk_core``            in    1       \-          core clock
``clk_link``            in    1       \-          link clock
``rst_core_n``          in    1       async       synchronized core reset from the top
``rst_link_n``          in    1       async       synchronized link reset from the top
``scan_en``             in    1       \-          unregistered from the top
``scan_mode``           in    1       \-          unregistered from the top
``scan_in``             in    8       own chain   chain inputs
``scan_out``            out   8       own chain   chain outputs
``link_data``           in    128     clk_link    station ``s`` word at ``[32s+31:32s]``
``link_valid``          in    4       clk_link
``link_bc0``            in    4       clk_link
``bc0``                 in    1       clk_core    registered marker from the top's crossing timer
``cfg_mask``            in    4       clk_core    station mask
``cfg_delay``           in    96      clk_core    ``d(s,h)`` at ``[8(4h+s)+7 : 8(4h+s)]``
``cfg_ring_latency``    in    8       clk_core
``cfg_strip_window``    in    3       clk_core
``cfg_time_window``     in    4       clk_core
``cand_hypothesis``     out   2       clk_core    hypothesis of the candidates on the other ``cand_`` ports
``cand_valid``          out   FC      clk_core    candidate ``i`` valid at bit ``i``
``cand_strip``          out   6 FC    clk_core    seed strip, ``[6i+5:6i]``
``cand_slope``          out   8 FC    clk_core    ``S``, signed, ``[8i+7:8i]``
``cand_intercept``      out   6 FC    clk_core    ``A``, signed, ``[6i+5:6i]``
``cand_quality``        out   3 FC    clk_core    ``[3i+2:3i]``
``stat_ready``          out   4       clk_core    station enabled
``stat_align_error``    out   4       clk_core    station alignment error, synchronized level
``stat_ring_error``     out   4       clk_core    ring monitor fault
``stat_bad_word``       out   4       clk_core    bad-word flag, synchronized level
======================  ====  ======  ==========  ==========================================================

Candidates of hypothesis ``h`` of core crossing ``cc`` are on the ``cand_`` ports for the one cycle after edge
``E + 10 + 3cc + h``, in selection order. Settings on the ``cfg_`` ports change only at the top's crossing boundaries.

AXI4-Lite port
--------------

The port is an AXI4-Lite slave on ``clk_ctrl`` with 12-bit byte addresses and 32-bit data. Address bits [1:0] are ignored.
It serves one transaction at a time. A write is taken when ``axi_awvalid`` and ``axi_wvalid`` are both high: the slave raises
``axi_awready`` and ``axi_wready`` together for one cycle, performs the write, and holds ``axi_bvalid`` until
``axi_bready``. A read is taken by one cycle of ``axi_arready`` and answered by ``axi_rvalid`` with ``axi_rdata``, held until
``axi_rready``. The next transaction is taken only after the response handshake. The ready outputs are registered: the slave raises them at
the first edge after it sees the request, and the transfer happens at the second. It responds at most two cycles after the
transfer.

Each reset must be held low for at least four cycles of its clock, because the control settings are cleared through a
synchronizer of their own. While the control domain is in reset all ready and valid outputs are low. With a transaction
presented in the first cycle after ``rst_ctrl_n`` rises, the ready outputs rise at the third ``clk_ctrl`` edge after the
pin rises, and the transfer happens at the fourth.

An access to an address in the map gets OKAY. Any other address gets SLVERR, a read of it returns zero, and a write to it
changes nothing. A write to a read-only register gets OKAY and changes nothing. Byte strobes select the bytes written in
read-write registers and the bytes that act in write-one-to-clear and command registers.

Ordering
--------

============================================  ===========================================================================
requests that meet                            outcome
============================================  ===========================================================================
a read and a write presented in one cycle     the write is taken first, and the read then returns the written value
a read of a register that a write changes     the order in which the slave takes them; a read returns the state after
                                              every write taken before it
a settings write while the trigger runs       the staged register changes at once, the trigger is unchanged until
                                              ``COMMIT``
``COMMIT`` in the middle of a crossing        the core loads at its next crossing boundary; the crossing then being
                                              processed keeps the old settings
two commits before one boundary               the core loads the committed values present at the boundary
a status event and its clear in one cycle     the event wins, so the flag stays set
buffer read and buffer write of one slot      never on one edge; the read of slot ``X`` follows its last write when the
                                              latency bounds hold, and frames are sent not ready otherwise
a ring read near the ring write               the system keeps the ring latency large enough (specification,
                                              *Latency bounds*); a station that stops writing is disabled by its monitor
a transfer in the first cycle after a reset   taken normally, as for any other cycle
a control reset during a write                the write is done once ``axi_bvalid`` has risen, even if the response is
                                              never taken. A reset asserted before that edge cancels it. A status clear
                                              acts on all its bits or on none.
============================================  ===========================================================================

Register map
------------

Settings registers are staged. Reading one returns the staged value. Reserved bits read as zero and ignore writes.

========  ================  ======  ============  =========================================================================
offset    name              access  reset         fields
========  ================  ======  ============  =========================================================================
0x000     ``ID``            RO      0x4F4F5401    block identifier
0x004     ``SCRATCH``       RW      0x00000000    free for software
0x008     ``COMMIT``        WO      \-            [0] write 1 to commit every staged setting; reads zero
0x010     ``MASK``          RW      0x00000000    [15:0] station ``k`` masked
0x014     ``LATENCY``       RW      0x00001808    [7:0] ``RING_LATENCY`` in crossings, [15:8] ``FRAME_LATENCY`` in crossings
0x018     ``WINDOWS``       RW      0x00021642    [2:0] ``STRIP_WINDOW``, [7:4] ``TIME_WINDOW`` in ticks, [11:8]
                                                  ``AGREE_WINDOW`` in quarter ticks per spacing, [14:12] ``GHOST_STRIPS``,
                                                  [19:16] ``GHOST_TIME`` in ticks
0x01C     ``INV_BETA``      RW      0x000A0400    [5:0] ``INV_BETA(0)``, [13:8] ``INV_BETA(1)``, [21:16] ``INV_BETA(2)``
0x020     ``DELAY_0``       RW      0x00000000    ``d(s,0)`` at [8s+7:8s]
0x024     ``DELAY_1``       RW      0x100C0804    ``d(s,1)`` at [8s+7:8s]
0x028     ``DELAY_2``       RW      0x281E140A    ``d(s,2)`` at [8s+7:8s]
0x040     ``STATUS``        RO      0x00000000    [0] core aligned, [1] frames ready, [2] latency error, [3] station fault
0x044     ``CORE_ERROR``    W1C     0x00000000    [0] core alignment error, [1] a candidate was dropped
0x048     ``ALIGN_ERROR``   W1C     0x00000000    [15:0] station ``k`` alignment error
0x04C     ``RING_ERROR``    W1C     0x00000000    [15:0] station ``k`` ring monitor fault
0x050     ``BAD_WORD``      W1C     0x00000000    [15:0] station ``k`` received a word that failed its check
0x054     ``READY``         RO      0x00000000    [15:0] station ``k`` enabled
0x058     ``DROPPED``       RO/W    0x00000000    [15:0] dropped candidates, saturating at 0xFFFF; any write clears
========  ================  ======  ============  =========================================================================

The default ``WINDOWS`` value gives ``STRIP_WINDOW`` 2, ``TIME_WINDOW`` 4, ``AGREE_WINDOW`` 6, ``GHOST_STRIPS`` 1 and
``GHOST_TIME`` 2. The default delays are 0 for hypothesis 0, 4, 8, 12 and 16 ticks for hypothesis 1, and 10, 20, 30 and 40
ticks for hypothesis 2.

The ``STATUS``, error, ``READY`` and ``DROPPED`` registers show the core domain's state, read directly because ``clk_ctrl``
and ``clk_core`` are related. A sticky error flag is set while its cause is present and stays set until a 1 is written to
its bit. The alignment, ring and bad-word causes are the partitions' ``stat_`` levels. A core reset clears them all, and a
control reset leaves them, since they are kept in the core domain. A write to ``DROPPED`` clears it whatever its strobes.
``STATUS[1]`` is low while frames are sent not ready, and ``STATUS[3]`` is the frame's station fault bit.
