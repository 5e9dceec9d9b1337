===========================
Brambling-CFD interface
===========================

1 Strip ports
=============

The strip's ports are listed in the following table by interface.

===================  =====  =====  ==============  ============================================
Port                 Dir    Width  Clock           Function
===================  =====  =====  ==============  ============================================
``smp_clk<g>``       in     1                      forwarded sample clock of group g
``smp_rst_n<g>``     in     1      async           sample domain reset of group g
``smp_data<g>``      in     48     ``smp_clk<g>``  four 12-bit samples of group g
``smp_ovr<g>``       in     4      ``smp_clk<g>``  overrange flags of group g
``core_clk``         in     1                      core clock
``core_rst_n``       in     1      async           core domain reset
``rdo_clk``          in     1                      readout clock, ``core_clk`` / 2
``rdo_rst_n``        in     1      async           readout domain reset
``cfg_clk``          in     1                      register port clock
``cfg_rst_n``        in     1      async           register port reset
``evt_data``         out    64     ``rdo_clk``     event record
``evt_valid``        out    1      ``rdo_clk``     record valid
``evt_ready``        in     1      ``rdo_clk``     record accepted
``reg_req``          in     1      ``cfg_clk``     access request
``reg_write``        in     1      ``cfg_clk``     1 for a write
``reg_addr``         in     16     ``cfg_clk``     word address
``reg_wdata``        in     32     ``cfg_clk``     write data
``reg_ack``          out    1      ``cfg_clk``     access complete
``reg_rdata``        out    32     ``cfg_clk``     read data, valid with ``reg_ack``
``scan_clk``         in     1                      scan clock
``test_mode``        in     1      static          selects ``scan_clk`` for every domain
``scan_en``          in     1      ``scan_clk``    shift enable
``scan_in``          in     10     ``scan_clk``    chain inputs, 2g+1:2g for group g, 9:8 top
``scan_out``         out    10     ``scan_clk``    chain outputs
===================  =====  =====  ==============  ============================================

2 Group ports
=============

The group's ports are listed in the following table. Every port but the
samples and ``smp_clk`` is on the north edge.

=======================  =====  =====  ============  ==========================================
Port                     Dir    Width  Clock         Function
=======================  =====  =====  ============  ==========================================
``smp_clk``              in     1                    forwarded sample clock
``smp_rst_n``            in     1      async         sample domain reset
``smp_data``             in     48     ``smp_clk``   four 12-bit samples
``smp_ovr``              in     4      ``smp_clk``   overrange flags
``core_clk``             in     1                    core clock
``core_rst_n``           in     1      async         core domain reset
``scan_clk``             in     1                    scan clock
``test_mode``            in     1      static        clock mux select
``scan_en``              in     1      ``scan_clk``  shift enable
``scan_in``              in     2      ``scan_clk``  chain inputs (0: ``smp_clk`` tree, 1: ``core_clk`` tree)
``scan_out``             out    2      ``scan_clk``  chain outputs
``link_data``            out    64     ``core_clk``  event record, local channel
``link_trigger``         out    32     ``core_clk``  trigger of the record's window
``link_last``            out    1      ``core_clk``  last record of the window
``link_valid``           out    1      ``core_clk``  record valid
``link_ready``           in     1      ``core_clk``  record accepted
``link_horizon``         out    32     ``core_clk``  earliest trigger the group can still send
``link_horizon_valid``   out    1      ``core_clk``  horizon valid
``cbus_req``             in     1      ``core_clk``  bus request, one cycle, for this group
``cbus_write``           in     1      ``core_clk``  1 for a write
``cbus_addr``            in     10     ``core_clk``  group word address
``cbus_wdata``           in     32     ``core_clk``  write data
``cbus_ack``             out    1      ``core_clk``  access complete, one cycle
``cbus_rdata``           out    32     ``core_clk``  read data, valid with ``cbus_ack``
``tclr_halt``            in     1      ``core_clk``  time-clear: stop queuing
``tclr_req``             in     1      ``core_clk``  time-clear: load toggle
``tclr_ack``             out    1      ``core_clk``  time-clear: load done toggle
``tclr_idle``            out    1      ``core_clk``  halted and drained
``smp_alive``            out    1      ``core_clk``  sample clock running, out of reset
=======================  =====  =====  ============  ==========================================

A new ``cbus_req`` is issued only after the previous access's ``cbus_ack``.

3 Register map
==============

Registers are 32-bit words at 16-bit word addresses. The address space is
divided as in the following table.

=================  ==========================================================
Address            Target
=================  ==========================================================
0x0000 to 0x00FF   top registers
0x1000 to 0x13FF   group 0 (group register at ``addr - 0x1000``)
0x2000 to 0x23FF   group 1
0x3000 to 0x33FF   group 2
0x4000 to 0x43FF   group 3
0x8000 to 0x83FF   all groups, writes only; a read returns group 0's word
=================  ==========================================================

An access to an unmapped address completes, returns 0 and writes nothing.
Unused bits and ``TCLR`` read 0, and a write to a read-only register changes
nothing.

3.1 Top registers
-----------------

The top registers are listed in the following table.

=======  ================  ======  ============  ==============================================
Addr     Name              Access  Reset         Bits
=======  ================  ======  ============  ==============================================
0x000    ``ID``            RO      0x0001_xx10   [31:16] version 1, [15:8] WINDOW, [7:0] 16 channels
0x001    ``COINC_WINDOW``  RW      0             [4:0] samples; a write above ``WINDOW - 19``
                                                 is stored as ``WINDOW - 19``
0x002    ``TCLR``          WO      0             write 1: time-clear sequence (section 5.5 of
                                                 the specification)
0x003    ``STATUS``        RO                    [3:0] ``link_horizon_valid``, [7:4]
                                                 ``smp_alive`` (0 after a core reset until the
                                                 group's count is seen to advance), [24:16]
                                                 records in the buffer (511 when full)
0x004    ``RECORDS``       RO      0             records written to the event buffer, wraps
0x008+g  ``DROPPED[g]``    RO      0             records of group g dropped while its horizon
                                                 was not valid, or while it was joining with
                                                 a trigger before the sent time, saturating
=======  ================  ======  ============  ==============================================

3.2 Group registers
-------------------

The group registers are listed in the following table, at group word address.
Sample-domain settings take effect within 8 samples of the write's
acknowledge.

===========  =================  ======  ========  =============================================
Addr         Name               Access  Reset     Bits
===========  =================  ======  ========  =============================================
0x000        ``G_CTRL``         RW      0         [3:0] channel enables, [31] group enable.
                                                  While [31] is 0 the channels run and
                                                  their records are counted in ``LOST``.
0x001        ``BASELINE``       RW      0x0006    [3:0] ``BL_SHIFT`` (1 to 12, 0 reads as 1
                                                  and 13 to 15 as 12), [27:16] ``BL_GATE``
0x002        ``PILEUP_THRESH``  RW      0x0100    [15:0] least residual peak of a further pulse
0x003        ``TIME_OFFSET``    RW      0         [7:0] signed samples
0x004        ``START``          RW      0         sample count loaded at a time-clear
0x008+c      ``CFD[c]``         RW      0xC_3064  [11:0] ``THRESH``, [15:12] ``D`` (0 reads
                                                  as 1), [19:16] ``K`` (0 reads as 1)
0x010+p      ``NORM[p]``        RW      0         [15:0] time correction scale of phase p
0x020        ``LOST``           RO      0         triggers lost (FIFO full, halted, invalid,
                                                  before a count load, ring overwrite),
                                                  saturating. Records flushed and the
                                                  window dropped when the horizon falls
                                                  are not counted.
0x021        ``TRIGGERS``       RO      0         records queued, wraps
0x022        ``PULSES``         RO      0         pulses reported, wraps
0x200+i      ``TEMPLATE[i]``    RW      (SRAM)    [15:0] value, [31:16] slope, i = phase*64+tap
===========  =================  ======  ========  =============================================

4 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is given
in the following table.

=================================  =================================================================
Case                               Outcome
=================================  =================================================================
Template write during fitting      The write waits until the fitter ends its current window. The
                                   fitter starts no window until the write has completed, so a
                                   window is fitted with one template set throughout.
Template read during fitting       Waits like a write.
Ring read against ring write       Never on one address in one cycle: a window starts only when its
                                   last sample is four samples old, and a window whose first sample
                                   is within 16 of being overwritten is dropped.
Register access against            The time-clear is itself a register access. No other access runs
time-clear                         until it is acknowledged.
Coincidence patch against readout  The readout reads only below the commit pointer, the first record
                                   of the oldest open window. A patch writes only records of open
                                   windows, so it never meets a read.
Coincidence patch against          Port A takes the patch first; the merger waits one cycle.
merged record write
``COINC_WINDOW`` write against     The new value applies to open windows from the next core
open windows                       cycle. A check or close decided within five core cycles of
                                   the write, or a check held at its write stage across it,
                                   may use either value.
Setting write against sample       A sample-domain setting changes between samples, within 8
processing                         samples of the acknowledge, never in the middle of one sample.
=================================  =================================================================
