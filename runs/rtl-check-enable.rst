RTL change after the freeze: checks wait for the first reset
============================================================

Reason
------

Gate-level simulation in sign-off starts every register at a random known
value (three seeds) or at all ones. The RTL checks were written to pass
unknown values before the first reset edge (each fails only on a known 1),
but a random known start breaks the invariants they check between registers
before reset has acted. Sign-off of the partition (run f4) failed every
gate-level run on the check at ``lbf_read_steer.sv:134`` in the top RTL
around the partition netlist, and sign-off of the top (run t8) failed 13 of
24 runs on ``word_pick_state`` (``lbf_fetch_store.sv:284``) in the partition
RTL that the top simulates:

::

   [4000] %Error: lbf_fetch_store.sv:284: Assertion failed in
     lbf_tb.dut.u_u_group0.u_store.g_macro_port[0].g_word_pick[0].word_pick_state

Change
------

Every module with checks (the AXI slice, fetched-burst store, point
pipeline, read steering, request generator, scheduler, window, write
arbiter and write packer) has a flag ``checks_on`` that starts at 0 and is
set at the first clock edge with its reset low. The checks run only once it
is set. The point pipeline's own ``reset_seen`` register, which did the same
for one check but started at a random value in such runs, is replaced by it.
Nothing else in the RTL changed.

The flag feeds only the checks, which synthesis drops. Synthesis of the new
RTL (``make synth-group``, ``make synth-top``) was compared with synthesis of
the frozen RTL on the same machine, which reproduces the netlists of f4 and
t8 byte for byte: the registers are the same by name at both levels, and
ABC's mapping of the unchanged logic differs (43,002 against 43,254 cells in
the partition, 29,547 against 29,505 at the top). The layouts of f4 and t8
keep the netlist of the frozen text; sign-off's rtl check compares them with
the new RTL.

Gate-level simulation after the change
--------------------------------------

``signoff run signoff/lbf_top.toml --only gatesim`` on t8 with the new RTL
(out folder ``build/signoff/lbf_top.t8gs``): no RTL check fails any more. 13
of 48 runs still failed, both kinds at the bench, not in the design:

- 11 runs from seed 1 failed at the first clock edge (3.76 ns) with
  ``smp_ready 0101 during rst_n``. Simulation models clear a register on the
  falling edge of its clear input; after a random start the synchronized
  core reset may already be low, so nothing is cleared before the first
  clock edge in reset, where silicon, whose clear is a level, is cleared at
  once. The bench armed its reset checks on the falling edge of ``rst_n``
  and so checked that first edge. At power-on it now arms them at the first
  clock edge in reset and checks from the next; it also drives both resets
  high at time 0 and low 1 ns later, so that the reset falls after time 0.
- ``reset_both`` from all ones and from seed 2 failed 19 ns in (the bench
  prints picoseconds under the ns label) with ``WLAST 1 on beat 0 of a burst
  of 2`` and ``WLAST 0 on beat 1 of a burst of 2``. That run lets the block
  run unreset from its random start for 5 to 30 cycles before the first
  reset, and the AXI memory model judged and queued what the unreset block
  drove then. The model now acts only from its first reset on.

The same failures showed in RTL simulation from random starts (the bench's
own Verilator build, ``+verilator+rand+reset+1`` and ``+2`` with seeds 1 to
3): ``reset_both`` seed 2 with ``W changed or dropped before its handshake``
at 11 ns, and ``acq``, ``axi`` and ``reset_core`` seed 2 at the first edge.
After the bench changes, all 12 runs from those 6 starts each (72 runs) pass
in that build. Gate-level simulation with the changed bench runs again in
the next sign-off runs.
