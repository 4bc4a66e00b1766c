Lane occupancy search
=====================

A lane must finish a frame, from dispatch to its reorder-buffer write, in
less than 4*LANES cycles, or the dispatcher finds it busy when the frame
LANES places later arrives. The first estimate of the worst occupancy was
37 cycles. This run repeats the search on the reference cycle model at
LANES 12, 16 and 20 and writes the worst stream for the testbench.

Command
-------

::

    make model-search

which runs::

    python3 -m model.search_occupancy --seed 1 --workers 2 \
        --output build/model/search_occupancy.json \
        --worst-stream tests/cases/model_worst_stream.memh

Each lane count uses its own seed (1000 * seed + LANES, so 1012, 1016 and
1020) and the same budget: 232 starting streams of 24 frames, 12 climbs of
5,000 mutations at 4 cycles a frame, 4 climbs with gaps of 4 to 8 cycles,
and 2 climbs for the most lost grants on one frame. That is 90,232 streams
for each lane count, about 80 s each, 2 min 44 s in all on 2 workers. No
climb reached the 150 s limit, so the run is repeatable: a second run gave
the same worst stream, byte for byte.

Results
-------

The starting streams alone reached 34 cycles. Their worst occupancy, by
family, was the same at every lane count within two cycles:

==================================  ===============
Starting family                     Worst occupancy
==================================  ===============
Dense 23-ring frames                32
One bank, rotating bank             9
Bank-aligned                        21
Dense and bank-aligned              33
Sparse (up to 8 rings)              15 to 16
Mixed                               33
Dense and sparse                    32 to 34
Design review witness               34
Witness in mixed traffic            34
==================================  ===============

The climbs then reached 37 at every lane count. The lines from the run::

    witness stream:
      LANES 12: lost grants [0, 4, 5, 6, 10, 17], occupancy [29, 26, 32, 29, 34, 31]
    [LANES 12] worst occupancy 37 (frame 18, 23 rings, 8 lost grants), budget 48, worst latency 42
    [LANES 16] most lost grants on one frame 18 (8 rings)
    [LANES 20] worst occupancy 37 (frame 21, 22 rings, 9 lost grants), budget 80, worst latency 42
    LANES  budget  worst occupancy  margin  worst latency  with gaps  most lost  cut short
       12      48               37      11             42         37         17  no
       16      64               37      27             42         37         18  no
       20      80               37      43             42         37         18  no
    PASS: every searched stream fits the 4*LANES budget

The worst stream found at each lane count was also run at the other two,
and gave 37 cycles and 42 edges of latency at all three. This is expected:
with at most 10 frames in flight, the age order of the arbitration does not
depend on LANES. The witness stream repeats the design review's figure, 17
lost arbitrations for the sixth frame.

The worst stream is ``tests/cases/model_worst_stream.memh`` (24 frames, the
worst frame is frame 18). Its masks come from the LANES 12 search. The
ring values were then raised at random, keeping every frame at weight 23 or
less, so that the testbench also reads entries for values 2 and 3. The
script checks that this leaves the occupancy at 37, and the unit tests run
the file at all three lane counts.

The model was changed during this work to match the lane in two details: a frame without table reads is written into the reorder buffer 1
edge after dispatch (it was 2), and a lane is busy up to and including the
edge of its reorder-buffer write (a dispatch at that edge was allowed). The
search was run before and after:

==========================  ============  =========  =========
Figure                      Estimate      Before     After
==========================  ============  =========  =========
Worst occupancy (cycles)    37            37         37
Margin at 12 lanes          11            11         11
Worst latency (edges)       not given     42         42
Most lost grants, 1 frame   18            18         18
==========================  ============  =========  =========

Coverage
--------

A frame's timing depends only on its mask of non-zero rings, because the
bank is p mod 8 whatever the value and the remaining weight, and a frame
over the bound behaves as one with no non-zero ring. Searching at bound 23
with every non-zero ring of value 1 therefore covers every bound and every
value. A frame never delays an older one, so a stream's worst frame depends
only on the frames before it.

The search does not cover:

* every stream. It is a heuristic search, not a proof, and a worse stream
  can exist.
* histories longer than 24 frames, and gaps between frames other than 4 to
  8 cycles. Gaps were searched in 4 climbs per lane count only.
* frames dropped by the rate rule, run and hold changes, resets and table
  accesses, none of which the cycle model contains.
* the RTL itself. The cycle model follows the plan and matches the lane as
  written (first request one edge after dispatch, result 6 edges after the
  last grant), but the two are not run side by side. The testbench's
  ``witness`` run replays this stream on the RTL with the lane-busy and
  reorder-buffer assertions.
