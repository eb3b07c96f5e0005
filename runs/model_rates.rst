R01: scheduler rate model and the queue depth
=============================================

We ran the cycle model of one slice (``python3 model/rates.py`` at commit
6dd11d0, 2,000 warm-up and 20,000 measured cycles per case, fixed seeds,
12 s) over every deferral queue depth from 2 to 8, one and two producers on
the slice, three lane orders and two record sizes, with the launch side always
ready. The tables below are that command's output as printed.

The planned depth of 4 reaches only 0.766 beat per cycle in the worst case
(two producers, half-major order, 32 by 16). Two producers in half-major order
hit the same four banks twice running, and each bank then carries a backlog of
about four words for sixteen cycles. Only depth 8 keeps every case at or above
0.9 (worst 0.914), so DEFER_DEPTH is 8. The cost is about 1,160 flops more than
the four entries first sized, which the slice's instance count absorbs (24,577
placed instances with taps, R02).

A variant that lets a beat take an entry that drains in the same cycle reached
0.9 at depth 7, at the price of a longer bank decision. It was not adopted.

.. table:: Sustained write beats per cycle

   =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =======
   Queue    One producer, 32 x 16               One producer, 32 x 8                Two producers, 32 x 16              Two producers, 32 x 8               Minimum
   -------  ----------------------------------  ----------------------------------  ----------------------------------  ----------------------------------  -------
   entries  lane-major  half-major  random      lane-major  half-major  random      lane-major  half-major  random      lane-major  half-major  random
   =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =======
   2        0.842       0.736       0.857       0.744       0.744       0.766       0.883       0.703       0.853       0.703       0.703       0.758       0.703
   3        0.985       0.800       0.985       0.821       0.821       0.837       0.992       0.736       0.992       0.744       0.744       0.816       0.736
   4        1.000       0.877       1.000       0.914       0.914       0.892       1.000       0.766       1.000       0.781       0.781       0.860       0.766
   5        1.000       0.914       1.000       0.970       0.970       0.929       1.000       0.805       1.000       0.810       0.810       0.898       0.805
   6        1.000       0.955       1.000       1.000       1.000       0.953       1.000       0.837       1.000       0.865       0.865       0.927       0.837
   7        1.000       0.970       1.000       1.000       1.000       0.968       1.000       0.877       1.000       0.901       0.901       0.948       0.877
   8        1.000       0.985       1.000       1.000       1.000       0.980       1.000       0.914       1.000       0.970       0.970       0.962       0.914
   =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =======

.. table:: Sustained read beats per cycle

   =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =======
   Queue    One producer, 32 x 16               One producer, 32 x 8                Two producers, 32 x 16              Two producers, 32 x 8               Minimum
   -------  ----------------------------------  ----------------------------------  ----------------------------------  ----------------------------------  -------
   entries  lane-major  half-major  random      lane-major  half-major  random      lane-major  half-major  random      lane-major  half-major  random
   =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =======
   2        0.842       0.736       0.857       0.744       0.744       0.766       0.883       0.703       0.854       0.703       0.703       0.757       0.703
   3        0.985       0.800       0.985       0.820       0.820       0.837       0.992       0.736       0.992       0.744       0.744       0.816       0.736
   4        1.000       0.877       1.000       0.914       0.914       0.892       1.000       0.766       1.000       0.780       0.780       0.860       0.766
   5        1.000       0.914       1.000       0.970       0.970       0.930       1.000       0.805       1.000       0.810       0.810       0.898       0.805
   6        1.000       0.955       1.000       1.000       1.000       0.953       1.000       0.837       1.000       0.865       0.865       0.927       0.837
   7        1.000       0.970       1.000       1.000       1.000       0.968       1.000       0.877       1.000       0.902       0.902       0.948       0.877
   8        1.000       0.985       1.000       1.000       1.000       0.980       1.000       0.914       1.000       0.970       0.970       0.962       0.914
   =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =======

The smallest depth that sustains 0.9 write and read beats per cycle in every case is 8. Its worst case is two producers, 32 x 16, half-major, at 0.914.

Without contention a 32 x 16 group issues its first read 1 cycle after its completing beat enters the scheduler stage, and 3 cycles after the beat enters the slice input register. With the port and router registers ahead of the slice, and the SRAM read, the slice output register and the launch port register behind the read, the unit latency is 8 cycles.
