RTL change after the freeze: store slots taken in turn and the store kept whole
===============================================================================

Reason
------

Two defects of the fetch ahead of the next acquisition (``runs/rtl-fetch-ahead.rst``),
both in the request generator:

- Block ``b`` of every acquisition took slot ``b mod 8``, and the next
  acquisition could take a slot only where no block of the read acquisition
  from the group's lowest window on used it. With ``ceil(L / 32) = 8k + 1``
  the last block held slot 0 until the switch, so block 0 of the next
  acquisition was fetched after it, and the first point waited for a
  four-group burst.
- With ``L <= 256`` every slot below the group's lowest window was free for
  the next acquisition as soon as the window reached the last block's row, so
  a point that went back in the acquisition waited for its block to be
  fetched again. A slot that waited for a block of the next acquisition was
  never counted as missing, so each channel asked for the read acquisition's
  block alone once its own slot had landed.

Change
------

- Block ``b`` of acquisition ``a`` takes slot ``(b + a N) mod 8``, with ``N``
  blocks an acquisition. The request generator keeps the slot of block 0 of
  the read acquisition (``store_base``), the windows and the store's refill
  address add it, and a returned beat takes the read acquisition's slot for
  its block when that slot waits for it, else the next acquisition's. A
  channel never has two waiting slots for one block number: a request waits
  while the other acquisition waits for the same block in that channel, and
  a channel asks for the next acquisition only with no fetch of the read
  acquisition out.
- The next acquisition's block ``j`` is fetched ahead while ``(N - lo) + j <=
  7``, with ``lo`` the group's lowest window when ``N > 8`` or when at most
  256 points of the read acquisition remain (a new ``ending`` flag from the
  point pipeline), and 0 otherwise.
- Each channel's candidate carries whether its slot for the block waits for
  another block. Mask drops a request whose block such a channel lacks and
  scans again, so the channels ask together once their slots are free.

A first version trimmed the store near the end only for ``N = 8``. A scratch
copy of the ``+test=lines`` line at 200 samples (``N = 7``, one free slot)
then missed slots inside acquisition 1: the channels reached block 1 about
140 cycles after the switch, and block 1 was fetched only after it (points
869 and 881 left 140 and 266 cycles after their slots). The trim now applies
to every acquisition of at most eight blocks, which the old RTL did in
effect, and that line meets its slots.

Results
-------

First point of acquisition 1 after its slot (cycles), the line of
``+test=lines`` over two acquisitions with ``P = 4L`` (the scratch run above;
``+test=acqlen`` now holds the same line at six of these lengths):

.. list-table::
   :header-rows: 1

   * - ``ACQ_SAMPLES``
     - 08587bc
     - 04c3b2e
   * - 261
     - 370
     - 12
   * - 281
     - 510
     - 12
   * - 523
     - 426
     - 12
   * - 535
     - 278
     - 12
   * - 256, 240, 200
     - 12
     - 12
   * - 224, 160, 100, 64
     - not run
     - 12

The twelve runs of ``tb/run_bench.sh`` and ``+test=lag`` pass on 04c3b2e, as
do ``tb/run_bench_depth16.sh`` and the four-state check. The request generator
grew from 9,869 to 13,264 generic gates (Yosys ``synth`` alone), and the
partition from 36,909 to 43,094 cells after synthesis with the ABC buffers
removed (f10 and f12).
