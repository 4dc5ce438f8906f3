==========================
Register names and the RTL
==========================

In run 16 the sign-off ``rtl`` check found 4,678 of 20,580 registers and 945 of 2,143 macro inputs
different from the RTL, while ``equiv`` and ``gatesim`` passed. The netlist is correct, but some
of its flops carry RTL names on bits that hold other RTL bits. The check pairs registers by name,
so each such flop is compared with the wrong RTL bit, and every register and macro pin that reads
one of them is left without a match.

Cause
=====

The generic synthesis in ``flow/synth.tcl`` runs the Yosys memory and FSM passes before the flops
are named, and these passes reshape registers while keeping their names:

* ``opt_mem`` drops the constant lanes of a register array and renumbers the rest. The write queue
  of the line-buffer client holds ``{write_column, write_count, write_entry}`` in 49 bits, of which
  entry bits 12 to 31 are always 0. After ``removing const-0 lane 12`` to ``lane 31`` in the
  synthesis log, the flop ``write_queue[0][12]_reg`` has ``lb_count[0]`` on its D pin, which is bit
  32 of the RTL's word.
* ``opt_mem_widen`` folds ``write_head_left`` (eight words of 2 bits) into two words of 8 bits
  (``Widening base width of memory ... write_head_left ... by factor 4``). Its flops are named
  ``write_head_left[0][0]`` to ``write_head_left[1][7]``, while the RTL's run from
  ``write_head_left[0][0]`` to ``write_head_left[7][1]`` (bank, then bit).
* ``memory_dff`` moves the address flops of five arrays into their read ports (``merged address FF
  to cell``). The old netlist has 45 flops with no name at all.
* ``fsm_recode`` gives ``pending_beats`` and ``cu_idc`` one-hot codes. The state bits of
  ``pending_beats`` are named ``pending_beats[1]`` to ``pending_beats[3]``, and
  ``pending_beats[1]`` is set in state 1 instead of holding bit 1 of the count.

Fix
===

The arrays are mapped to flops with ``memory_collect`` and ``memory_map`` before ``synth``, and
``synth`` runs with ``-nofsm``. Each flop then keeps the name and the bit of its RTL register.

Runs
====

Each synthesised netlist was read into an unplaced database with the kit's LEF (``read_verilog``,
``link_design``, ``write_db``) and checked with ``signoff run --only rtl``. The first row is the
final netlist of run 16, and the second is the synthesised netlist of run 16 read the same way,
which fails as the final netlist does.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 11 11 11 11

   * - Netlist
     - Registers different
     - Macro inputs different
     - RTL registers without a partner
     - Netlist registers without a partner
     - Flops
     - Area (um2)
   * - Run 16, final
     - 4,678 of 20,580
     - 945 of 2,143
     - 557
     - 169
     - 20,656
     - 17,360.5
   * - Run 16, synthesised
     - 4,675 of 20,599
     - 945 of 2,143
     - 534
     - 146
     - 20,656
     - 17,360.5
   * - Arrays mapped first
     - 57 of 21,119
     - 0 of 2,143
     - 6
     - 9
     - 20,617
     - 17,292.2
   * - Arrays mapped first, no FSM recoding
     - not finished
     - not finished
     - not finished
     - not finished
     - 20,593
     - 17,316.6
   * - Run 17, final (changed RTL)
     - none
     - none (item passes)
     - not read
     - not read
     - 20,845
     - 20,623.2

The area includes the macros. The last netlist has 97,488 cells against 97,673 at the RTL freeze.
With the arrays mapped first, the 57 registers still different are those of the two recoded
state machines and the registers that read them (``pending_beats``, ``record_last``,
``rest_count``, ``cu_idc``, ``element``, ``request_context`` and ``request_then_bypass[1]`` of
each slice). The RTL registers without a partner are then ``pending_beats[0]`` and
``inflight_kind[0]`` of each slice. Synthesis removes ``inflight_kind[0]`` because the kind is
only compared where bit 0 does not matter. The check on the last netlist had not finished after
40 minutes, against 19 minutes for the one before it. In run 17, on the changed RTL with both
fixes, the check passed all seven items in 68 minutes, with 37 of 65,536 compare points (the
bypass decoders' ``held_length[4]`` among them) resting on 20,000 random cycles rather than a
proof (run records, Closure).

Not checked
===========

The new netlist has not been placed or routed, so ``equiv``, ``gatesim`` and timing were not run
on it, and the unplaced database has no scan flops or buffers. The outline of the RTL freeze was
derived from the old netlist and needs a new full run to confirm.
