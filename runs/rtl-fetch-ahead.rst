RTL change after the freeze: coalesced requests and fetches ahead of a change of acquisition
============================================================================================

Reason
------

Two defects of the read side, found with the points far behind the samples
and with acquisitions back to back at ``P = 4L``:

- Every channel asked for each block of its eight as soon as it was readable.
  The channels of a group cross a block boundary at different points, so each
  asked alone, and every burst returns all eight channels of the group. With
  the points a whole acquisition behind, a group's part of a block was read up
  to eight times and the return path saturated.
- Nothing of the next acquisition was fetched before the read side's switch,
  which waited for the last point, so the first point of each acquisition
  waited for a four-group burst after it.

The two new bench runs show both on d501321:

::

   test=lines FAIL
     FIGURE lines_change_wait_cycles 1560
     ERROR first point 1024 of acquisition 1 left 432 cycles after its slot, limit 12
     ERROR smp0_ready low with a set offered in sustained traffic
   test=lag FAIL
     FIGURE lag_missed_slots 8055
     FIGURE lag_read_bytes_per_cycle 22.31
     ERROR a group's part of a block was read 8 times by bursts that name the group lowest or highest

Change
------

Only the request generator changed, and the partition leaves the window's
busy output open.

- A block more than one beyond a channel's window is asked for once it lies
  within seven blocks of the group's lowest window, which is registered.
- Each store slot keeps the buffer of its block, and the windows see only the
  slots of the read acquisition.
- Blocks 0 to 7 of the next acquisition are asked for, with deadline 255, into
  the slots that the read acquisition no longer needs.
- The switch waits for the read acquisition's own fetches only, not for the
  windows, clears only that acquisition's slots, and may fall in any scan
  stage once the last point has passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - d501321
     - after
   * - ``+test=lines``, wait of the first point of an acquisition (cycles)
     - 1,560
     - 12
   * - ``+test=lines``, missed slots within acquisitions
     - 253
     - 0
   * - ``+test=lag``, missed slots within acquisitions
     - 8,055
     - 0
   * - ``+test=lag``, reads (bytes a cycle)
     - 22.31
     - 7.05
   * - ``+test=lag``, group reads a block
     - 6.629
     - 1.009
   * - twelve sign-off runs (s)
     - 13.53
     - 14.25

The 1.009 is one read at the change of acquisition in which a four-group
burst for groups 0 and 3 spanned groups 1 and 2, which asked two cycles later.

Synthesis of the request generator alone (Yosys with ABC on the slow library,
unplaced) grows from 109,281 to 137,175 um2, about 3.5% of the partition's
cell area on f4. Its worst register-to-register path in this rough
comparison starts, before and after, at a flop that drives 307 and 417 loads
unbuffered and then passes six cells. The flow's synthesis and layout were
not run on the new RTL.

What is left
------------

The first point of an acquisition still waits for its window halves, 12 cycles
in both runs, and with ``P = 4L`` the points fall that far behind at each
change (Design review, L9).
