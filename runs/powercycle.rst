======================
Power-cycle simulation
======================

We ran the power-cycle simulation (``make powercycle``) on the gate-level netlist
of fathom_nx with the four nx_slice instances taken from the slice's final
netlist. Cells come from the kit's Verilog models at zero delay in Icarus, and the
SRAMs from the project's macro models. The bench is in ``tests/powercycle``.

Setup
=====

* The top netlist is ``build/fathom_nx/6_final.v`` and the slice netlist
  ``build/nx_slice/6_final.v``, both from the routed databases of this build.
* Every top flop first gets a random value through the two top scan chains, and
  the top SRAMs start at zero. A later unknown in a top flop can then only come
  from the slices. scan_mode stays high until both resets have acted, so the
  random clamp register cannot open the clamps onto unpowered slices.
* core_rst_n and cfg_rst_n are held for their minimum lengths.
* The regulator raises pwr_good 12 cycles after pwr_req. It switches VDD_X off
  exactly 8 core cycles after pwr_good falls, which is the shortest hold that
  *Fathom-NX Integration Notes*, section Regulator, allows.
* From switch-off until pwr_good rises again, every output port of each slice
  instance is forced unknown, and every flop, latch and SRAM word inside the
  slices is made unknown, so that power-up has to rebuild the slice state.
* Every top flop (Q or QN) and every block output is sampled in every core cycle
  from the end of reset to the end of the run.

Sequence
========

#. Tables and credits are loaded, then power-up, masks, CTRL.start and three
   rounds of tokens to two partitions in each slice.
#. An orderly power-down to OFF, VDD_X off for 40 cycles, then power-up and the
   same checked traffic.
#. Four times, pwr_good falls in mid-traffic at 0.05, 0.30, 0.55 and 0.80 of a
   core period after a rising edge. Each loss must set ERROR.pwr_lost and return
   the sequencer to OFF without a core reset. Then power-up and checked traffic.
#. After an orderly power-down, power-up again, and pwr_good falls 6 cycles
   after it rose, while the slices are held in reset (RESET). Then power-up and
   checked traffic.
#. The same with pwr_good falling 60 cycles after it rose, once STATUS has shown
   CLEAR, while the slices clear their SRAMs. Then power-up and checked traffic.
#. Engine 1 is set to zero credits and partition 5 gets 28 sets, which fill its
   queue and hold fires in the top's FIFO and in slice 0. CTRL.power is cleared,
   STATUS must show DRAIN, and pwr_good falls. Credits then return, the queued
   fires go out, and power-up and checked traffic follow.

Every loss must end in OFF with CTRL clear and ERROR.pwr_lost set. FLUSHED must
be zero after a loss in RESET or CLEAR and not zero after the loss in DRAIN.

Checked traffic means that every value write appears exactly 9 samples after its
token is accepted with the expected data and parity, every completed partition is
dispatched once with its table entry, and nothing else appears. Outcomes of tokens
caught by a loss are not checked.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Result
   * - VDD_X switch-offs (including the start)
     - 11
   * - samples checked / samples with VDD_X off
     - 6,417 / 1,796
   * - samples with an unknown top flop or output
     - 0
   * - tokens accepted / value writes / dispatches
     - 648 / 552 / 242
   * - fires flushed at each loss in ON (FLUSHED)
     - 6, 6, 6, 6
   * - fires flushed at the loss in RESET, CLEAR and DRAIN
     - 0, 0, 5
   * - run time (netlist preparation, build and simulation)
     - 4 min 8 s, of which 211 s simulation
   * - verdict
     - POWERCYCLE PASS

Each phase of checked traffic gave 24 dispatches for 48 accepted tokens, after the
first power-up, after the orderly power cycle and after each of the seven losses::

   loss in RESET: back in OFF, FLUSHED 0
   loss in CLEAR: back in OFF, FLUSHED 0
   loss in DRAIN: back in OFF, FLUSHED 5
   after loss in DRAIN: 24 dispatches, 648 tokens accepted so far
   FIGURE unknown_samples_vddx_off 0
   POWERCYCLE PASS

Workaround
==========

The top netlist names 24 clock-tree buffers like their output nets (for example
instance and net ``clk_delay_1``). Verilog gives instances and nets one name
space, so Icarus refuses the file. The make target renames those instances in a
copy under ``build/sims`` and prints the count. The netlist itself should be
fixed in the clock-tree script.

Bad input
=========

``make powercycle-selftest`` runs the same bench with VDD_X switched off 2 cycles
after pwr_good falls (``tests/cases/powercycle_early_switch_off.args``). That is
before the clamps have closed, and the check must report unknowns in top flops.
It fails as it should, with 640 unknown samples::

   ERROR edge 2955: unknown on an output: tok_ready xxxx vw_valid 1111 disp_valid 0 pwr_req 1 scan_out xxxx00
   ERROR edge 2956: unknown in top flop u_fire_merge.count[0]_reg (VDD_X off, pwr_good 0)
   POWERCYCLE FAIL (9 errors)

The regulator's hold of 8 cycles is therefore needed, and it is enough at every
phase tried.

The losses in RESET, CLEAR and DRAIN were run by hand the same way, with
``+switch_off_cycles=2 +losses=0``, so that only they meet the early switch-off.
The losses in RESET and CLEAR stay clean, because the clamps have not opened
yet, and the loss in DRAIN, with the clamps open, fails with 650 unknown
samples::

   ERROR edge 4551: unknown on an output: tok_ready xxxx vw_valid 0000 disp_valid 0 pwr_req 1 scan_out xxxx01
   ERROR edge 4552: unknown in top flop u_fire_merge.count[0]_reg (VDD_X off, pwr_good 0)
   POWERCYCLE FAIL (9 errors)

Not checked
===========

* Delays. The run is at zero delay, so glitches on the clamp enables and the
  pwr_good synchronizer's metastability are not modelled.
* Top flops whose state is random at VDD power-on before core_rst_n acts. With
  scan_mode low in that window the clamp register is random too.
* A loss with a slice access pending, which the RTL testbench's pwrloss run
  covers, and a loss in CLOSE, which no run covers.
* Traffic with contention for engines or queues, and the R7 case with an engine
  held at zero credits through a power cycle.
