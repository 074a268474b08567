Lonato-RVR interface specification
==================================

This is what the block shows at its ports and registers, in four revisions.
Revision 1 is release 1.0, and revision 2 (release 1.1) adds the
``CENSORED_GATES`` register and changes ``ID``. Revision 3 censors a weak
trip whose power ratio equals ``RECOVERY_LIMIT``, which revision 2
recovers, and changes ``ID``. Revision 4 carries out every commit written
to ``CONTROL`` that it answers with OKAY, where revisions 1 to 3 ignore one
written while another is pending, keeps a noise or table entry whole when a
reset meets a write of it, and changes ``ID``. Nothing else differs between
them: ports, beats, order, latency and throughput are the same. Arithmetic,
schedule and reset rules are in the specification
(``doc/specification.rst``). A transfer on a valid/ready pair happens at a
rising edge of its clock at which both are high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 155 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - a sample beat is offered; may rise and fall freely
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - the block takes a beat; low during and shortly after a core reset
   * - ``smp_data``
     - in
     - 64
     - ``clk``
     - two samples, see `Sample beat`_
   * - ``smp_tag``
     - in
     - 16
     - ``clk``
     - gate tag, taken from the gate's first beat
   * - ``smp_last``
     - in
     - 1
     - ``clk``
     - last beat of a gate
   * - ``mom_valid``
     - out
     - 1
     - ``clk``
     - a moment beat is offered; held with its data until taken
   * - ``mom_ready``
     - in
     - 1
     - ``clk``
     - the sink takes a beat
   * - ``mom_data``
     - out
     - 128
     - ``clk``
     - moment beat, see `Moment beat`_
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by 2 in the chip, rising with ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``clk_axi``
     - AXI4-Lite slave, 32-bit data, 12-bit address: ``awaddr``,
       ``awvalid``, ``awready``, ``wdata``, ``wstrb`` (4), ``wvalid``,
       ``wready``, ``bresp`` (2), ``bvalid``, ``bready``, ``araddr``,
       ``arvalid``, ``arready``, ``rdata``, ``rresp`` (2), ``rvalid``,
       ``rready``; no ``prot`` signals
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 holds both resets inactive for scan; 0 in use
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 shifts the scan chains and opens every clock gate; 0 in use
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``clk_axi``
     - chain inputs; chain 7 is on ``clk_axi``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``clk_axi``
     - chain outputs

Sample beat
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - ``b`` I, the pulse after the T2 interval (later in time)
   * - 47:32
     - ``b`` Q
   * - 31:16
     - ``a`` I, the pulse after the T1 interval (earlier in time)
   * - 15:0
     - ``a`` Q

A gate is 32 beats with ``smp_last`` on the 32nd. Gates of any other length
are dropped and counted (specification, Framing and admission). Beats of a
gate may come with any gaps, and beats of a gate are taken at most one per
cycle. ``smp_tag`` bits 11:4 select the noise-table entry (range segment).

Moment beat
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:112
     - ``tag``
     - the gate's tag
   * - 111:110
     - ``trip``
     - trip number 0 to 3
   * - 109
     - ``kind``
     - 0 strong trip, 1 weak trip
   * - 108
     - ``recovered``
     - the gate was recovered; a weak beat follows the strong one (1 on
       every weak beat)
   * - 107
     - ``weak_censored``
     - a weak trip was found above the floor but the power ratio was over
       the recovery limit, or equal to it in revisions 3 and 4 (0 on weak
       beats)
   * - 106
     - ``below_noise``
     - power under the noise test
   * - 105
     - ``dealias_invalid``
     - the rule table's entry was not valid
   * - 104:91
     - ``power``
     - unsigned, 1/256 octave
   * - 90:78
     - ``velocity``
     - signed, 2 pi / 4096 of phase over T1
   * - 77:70
     - ``width``
     - unsigned, 1/256 octave
   * - 69:0
     - 
     - zero

Order. Strong beats leave in gate order. Weak beats leave in gate order
among themselves, each after its own gate's strong beat, and only in a
cycle in which no strong beat is ready. Between a strong beat and an
earlier gate's weak beat the order is therefore decided by readiness. A
checker must accept a weak beat of gate g anywhere after the strong beat of
g, in weak-beat order, and should hold every strong beat to gate order.

Latency. A strong beat leaves within 80 ``clk`` cycles of its gate's 32nd
beat whenever ``mom_ready`` has been high since the gate's first beat.
Throughput is one gate per 32 cycles for single-trip gates and one per 96
cycles at most for recovered gates, sustained. A mix takes at most 96
cycles for each recovered gate and 32 for each other gate.

Registers
---------

Addresses are byte offsets; every register is one 32-bit word and bits not
listed read 0. "Banked" registers are written to and read from the idle
bank (specification, Tables and banks). "Core" registers are in the core
domain.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 10 44

   * - Offset
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - register
     - 0x52565201 in revision 1, 0x52565202 in revision 2, 0x52565203 in
       revision 3, 0x52565204 in revision 4
   * - 0x004
     - ``CONTROL``
     - WO
     - register
     - bit 0 ``COMMIT``: each write of 1 requests a commit (specification,
       Tables and banks); reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - register
     - bit 0 ``CURRENT_BANK``, bit 1 ``COMMIT_PENDING`` (a commit is
       pending, see specification, Tables and banks), bit 2 ``BUSY``
       (a commit is pending or a gate still uses the idle bank), bit 3
       ``CORE_RESET`` (the core is in reset as the register block sees it)
   * - 0x00C
     - ``DROPPED_GATES``
     - RO
     - core
     - bits 15:0, gates of wrong length since the core reset, saturating
   * - 0x010
     - ``RECOVERY_LIMIT``
     - RW banked
     - register
     - bits 11:0, unsigned, 1/256 octave. A weak trip whose log power ratio
       equals it is recovered in revisions 1 and 2 and censored in revisions
       3 and 4
       (specification, Decision)
   * - 0x014
     - ``WEAK_FLOOR``
     - RW banked
     - register
     - bits 13:0, signed, 1/256 octave (reads sign-extended)
   * - 0x018
     - ``SNR_THRESHOLD``
     - RW banked
     - register
     - bits 13:0, signed, 1/256 octave (reads sign-extended)
   * - 0x01C
     - ``NOTCH_WIDTH``
     - RW banked
     - register
     - bits 3:0, half width of the notch in bins
   * - 0x020
     - ``CENSORED_GATES``
     - RO
     - core
     - revisions 2 to 4: bits 15:0, gates whose strong beat left with
       ``weak_censored`` set since the core reset, saturating (see
       `Censored-gate count`_); in revision 1 an address not listed
   * - 0x100 + 4i
     - ``CODE[i]``, i < 64
     - RW banked
     - register
     - bits 2:0, phase of pulse i in units of pi/4
   * - 0x200 + 4i
     - ``WINDOW[i]``, i < 32
     - RW banked
     - register
     - bits 15:0, unsigned window weight of sample i
   * - 0x280 + 4i
     - ``RULE[i]``, i < 8
     - RW banked
     - register
     - bit 4 ``VALID``, bits 3:2 ``N2`` (signed), bits 1:0 ``N1`` (signed)
   * - 0x400 + 4i
     - ``NOISE[i]``, i < 256
     - RW
     - core
     - bits 15:0, noise power per sample of range segment i, in LSB^2 of
       the input

Write data bits above a field are ignored. Reset values: ``CONTROL`` 0,
``STATUS.COMMIT_PENDING`` 0 (register reset, which a core reset leaves),
``CURRENT_BANK`` 0 (core reset), ``DROPPED_GATES`` 0 (core reset), and in
revisions 2 to 4 ``CENSORED_GATES`` 0 (core reset). The tables have no
reset value.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Access
     - Response
     - Effect
   * - an address not listed, or a write to ``ID``, ``STATUS``,
       ``DROPPED_GATES`` or (revisions 2 to 4) ``CENSORED_GATES``
     - SLVERR
     - none; reads return 0
   * - read of ``CONTROL``
     - OKAY
     - returns 0
   * - write with ``wstrb`` not 0xF
     - SLVERR
     - none
   * - banked write while ``STATUS.BUSY``
     - SLVERR
     - none
   * - write of 1 to ``CONTROL.COMMIT`` while two commits are pending
       (revision 4)
     - SLVERR
     - none
   * - core register access while the core is in reset
     - SLVERR
     - none; reads return 0
   * - every other access
     - OKAY
     - as listed

Transfers. The slave takes the write address and write data in either
order or together, and answers on B once it has both. It handles one write
and one read at a time. Accesses are performed in the order in which they
become complete. When a write and a read become complete in the same
``s_axi_aclk`` cycle, the write is performed first, so a read of the same
address returns the new value. Access time to core registers depends on
the noise macro's traffic but is at most 8 ``s_axi_aclk`` cycles from the
handshake to the response. Register-domain accesses take at most 3.

Censored-gate count
~~~~~~~~~~~~~~~~~~~

Revisions 2 to 4. ``CENSORED_GATES`` counts a gate when its strong beat is
transferred on ``mom_`` (``mom_valid`` and ``mom_ready`` high at a ``clk``
edge) with ``weak_censored`` (bit 107) set. Weak beats carry
``weak_censored`` = 0 and are never counted. The count stops at 0xFFFF, is
cleared by the core reset (``rst_n``) and by nothing else: ``s_axi_aresetn``
leaves it, and writes to it are refused with SLVERR. It is read through the
core handshake exactly as ``DROPPED_GATES`` is, with the same responses and
the same 8-cycle access bound.

Timing of a count. A transfer at a ``clk`` edge is in the count from the
second ``clk`` edge after it (one edge registers the transfer, the next
adds it). The core takes the count for a read more than 2 ``clk`` cycles
after the read's address handshake, so a read returns every counted
transfer made at a ``clk`` edge before its address handshake, and none made
after its response. Transfers in between may or may not be in it.

Around resets. During ``s_axi_aresetn`` low and 2 ``s_axi_aclk`` cycles
after, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are
low. An access to a core register is judged when it becomes complete, as
``STATUS.BUSY`` is for banked writes: a read at its address handshake, a
write once it has both address and data. One that becomes complete between
``rst_n`` falling and 4 ``s_axi_aclk`` cycles after ``rst_n`` rises either
completes with SLVERR, or (only if it was handed to the core before the
reset started) with OKAY, and every later one with OKAY. A write whose
address comes inside that window and whose data comes after it is
therefore performed. Register-domain accesses are not affected by
``rst_n``.
