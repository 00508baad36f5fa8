RTL change after the freeze: the fetch ahead waits only for the same block number
================================================================================

Reason
------

After the store-slot change (``runs/rtl-store-slots.rst``, 04c3b2e) a channel
asked for no block of the next acquisition while any fetch of the read
acquisition was out for it. Near the end of an acquisition the read return
carries the bursts of the last block, so each group asked for block 0 of the
next acquisition only once its own beats of the last block had landed, and
the first point of the new acquisition could wait for that late burst. The
rule that the term served, that no two waiting slots of a channel wait for
the same block number because a returned beat names only its block, needs
only the read acquisition's slot for the same block number to be idle.

Change
------

``lbf_req_gen.sv``, NEXT ACQUISITION: the request for block ``j`` of the next
acquisition is blocked while the channel's slot for block ``j`` of the read
acquisition waits (``twin_read``: the read slot ``N`` slots before, pending,
of the read acquisition, with a block number below 8), in place of any
pending slot of the read acquisition (``read_out``). The read acquisition's
request keeps its guard against a waiting twin of the next acquisition. The
message model drops the same term from its ``lack`` function; its request
already waits while another slot of a named channel waits for the same
block number. ``make model`` passes with the change (all five sizes).

Scratch runs
------------

``+test=ahead`` was added for this change (Design plan, Verification). Two
Verilator builds of the same bench, one with the RTL of 5d660d7 (before the
change) and one with the change, ran the same inputs.

At ``ACQ_SAMPLES`` 390 and points 1,008 cycles behind the samples, with the
bench's aperture profile, due reads answered in address order and no slow
block,
the groups' reads of block 0 of acquisition 1 were addressed at cycles 3,913,
3,929, 3,976 and 4,028, one group at a time, each after that group's burst
of block 12 had returned; with the change two merged bursts were addressed at
3,913 and 3,916. The first point left 12 cycles after its slot in both, since
the bench's memory left about 240 cycles of margin there.

The first point of acquisition 1 after its slot (cycles), ``+test=ahead``
(channels 0 to 2 samples apart, due reads answered in address order, reads of
acquisition 0's last block due ``+slow`` cycles later):

.. list-table::
   :header-rows: 1

   * - ``ACQ_SAMPLES``, points behind (cycles), ``+slow``
     - before
     - with the change
   * - 523, 1,150, 300 (seeds 1 to 4)
     - 102, 118, 118, 130
     - 12
   * - 835, 1,200, 300 (seeds 1 to 4)
     - 146, 110, 124, 134
     - 12
   * - 390, 1,100, 300 (seeds 1 to 4)
     - 214, 186, 206, 216
     - 12; at seed 3 point 1,526 of acquisition 0 left 20 cycles after its
       slot, its block 12 due too late
   * - 390, 1,008, 0
     - 12
     - 12

With no slow block, random runs of three acquisitions (``ACQ_SAMPLES`` 170
to 1,100, points 1,000 to 1,200 cycles behind, seeds 1 to 4) gave 12 at every
change before and after the change: 300 runs with the aperture profile and
writes 20 to 80 cycles, 150 with writes 20 to 100, and 121 with the channels
0 to 2 samples apart and writes 20 to 100, all with due reads answered in
address order. The slow last block, which a memory may answer at any time, is
what opens the wait in this bench.

Weakness found
--------------

With the line memory answering due reads in random order (the bench's
default), 300 random runs gave one failing run before the change and nine
after it. Eight of the nine are points within an acquisition that waited
behind one burst that the memory's random choice passed over for about 600
cycles (run ``+len=194 +start=1031 +seed=4``: a read addressed at cycle
2,209 returned its first beat at 2,825, while later reads returned), which
the fetches ahead that now overlap the read acquisition's make more likely.
The Interface specification bounds such a point from the cycle its last beat
is taken, which the bench's line check does not read, so these runs fail the
bench's stricter slot check and are not a breach of the specification. The
ninth (``+len=834 +start=1013 +seed=2``) fails before and after the change,
by 38 and 36 cycles at the first point of acquisition 2.
