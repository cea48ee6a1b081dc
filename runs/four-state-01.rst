.. ======================================================================
.. four-state-01.rst
.. Unknown values at the ports after power-up
.. ======================================================================

=========================================
Run four-state-01: ports after power-up
=========================================

1. Setup
========

``make four-state`` runs ``tests/four_state_tb.sv`` on ``xeng_top`` in the
four-state simulator, first on the RTL with the IHP wrappers and then on
the flat IHP netlist of run stream-01. Both use the kit's SRAM models, and
the netlist uses the kit's cell models with their specify blocks off. No
register and no SRAM word is given a start value, so all of them are
unknown at power-up.

Both resets are asserted 1 ns after power-up and held for their minimum
lengths (8 cycles of ``clk`` and 4 of ``s_axi_aclk``). The AXI master then
reads ``INFO`` and sets ``ENABLE`` with the reset values of the stream
registers (``K = 16``). The input offers 3 beats without ``in_first``, which
are dropped, then 4,160 beats of random data (16 blocks and 64 beats), so
that the first integration boundary of slot 0 exports its words.
``ENABLE`` is then cleared and ``STATUS`` is read until ``BUSY`` falls.

The bench checks the outputs at every falling edge of ``clk``. While a
reset is asserted, ``in_ready``, ``out_valid`` and the AXI ready and valid
outputs must be 0. After each reset ends, the outputs of that domain
must not be X or Z: ``in_ready`` and ``out_valid``, ``out_data`` while
``out_valid`` is 1, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``, and
``s_axi_rdata`` while ``s_axi_rvalid`` is 1. The run fails when no output
word was seen or ``BUSY`` did not fall.

2. Results
==========

The results of both runs are listed below.

.. table:: Four-state runs

   =======  ==============  =====  ==============  =========  ======
   Design   Cycles checked  Words  Unknown values  Time (s)   Result
   =======  ==============  =====  ==============  =========  ======
   RTL      36,229          544    0               4          pass
   netlist  36,229          544    0               13         pass
   =======  ==============  =====  ==============  =========  ======

No control output was unknown after either reset, and no exported word
held an unknown bit, although every SRAM started unknown. This covers
review finding R6: the first beat of each channel writes its tracked power
and autocorrelation without reading them, and block 0 writes every
accumulator without reading it.

3. Check of the run
===================

The run was repeated on a copy of ``xeng_regs.sv`` without the reset of
``s_axi_bvalid``, and on a copy of the netlist in which the reset pin of
that flop is tied to 1. The results are listed below.

.. table:: Faulty designs against the good ones

   ========================  ==============  ============================================
   Figure                    Good design     ``s_axi_bvalid`` without reset
   ========================  ==============  ============================================
   RTL, unknown values       0               59,991
   netlist, unknown values   0               239,935
   first error               none            cycle 1, AXI ready or valid output not 0 in
                                             reset
   words                     544             0 (the run ends at the watchdog)
   verdict                   pass            ``four-state: FAIL on rtl, netlist``
   ========================  ==============  ============================================

4. Not checked
==============

* Only the two resets together from power-up were run in four states. A
  reset of one domain alone in mid-traffic is covered by the testbench in
  two states only.
* Only ``K = 16`` and the reset values of the stream registers were used.
* The sky130 netlist and the layout netlists were not run in four states.
