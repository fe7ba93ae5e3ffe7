Ilhabela-MOCO verification
==========================

Reference model and cases
-------------------------

The reference model (``model/moco_model.py``) gives every output beat and
every compared register value of ``moco`` to the bit. It is written from the
arithmetic of the specification in plain Python 3.11 and needs no package. It
takes the input beats in the order in which they are accepted, with the
register writes between them, and it has no clock, because the output of the
block depends only on that order.

The model covers the writer's hunting and tag checks and the abandoned cycle,
the pair correlator with its window, threshold, 33-bit products, 41-bit sums,
count and measured rule, the normalization and the vectoring CORDIC, the loop
with its short-arc error, gain rounding and 16-bit wrap, the lock count, the
rotation CORDIC with its clamp, the coefficients of each slot, and the
rotation with its rounding and saturation. It sends the beats of each
completed cycle in input order with their tags. It keeps PHASE, STATUS,
CYCLES and the settings registers, and a cycle uses the settings that are in
the registers when its first beat is accepted. The memory test, resets and
link timing are left to the testbench.

Run the self-test with ``python3 model/moco_model.py --self-test``. It checks
the arctangent table and the CORDIC start value against their definitions, the
arctangent of the axes and diagonals, the cosine and sine at 0, 90, 180 and
270 degrees and over a sweep, the identity rotation of slot 1, the saturation,
the full-scale sums of DR-7, the loop error of the half-turn cases of DR-4 and
DR-9, the loop rounding, and two whole cycles. It prints each check and a
closing count, and it exits non-zero if a check fails. Note that the specified
CORDIC gives up to 3.5 LSB of angle error, so the cosine at 0 degrees is 32768
with a sine of 2, and slot 0 is not exactly unchanged at ``d = 0``.

Cases
~~~~~

``python3 model/make_cases.py`` writes the cases into ``tests/cases/NAME/``
and prints each loop update as it runs. The data are stationary echoes with a
phase step between slots, the same target on the two elements of each pair,
and Gaussian noise, from fixed seeds, so a second run gives the same files.
Before it writes a case, the generator asserts the condition that the case is
built for, for example that a pair counts no bin.

========== ======================================================== =======================================
case       input                                                    design review item or error case
========== ======================================================== =======================================
workload   6 back-to-back cycles at default settings, 8 echoes of   DR-1, throughput, latency and power
           amplitude 1,500 to 9,000, noise 150 rms, a step that     activity
           drifts from 25 to 55 degrees
phase      GAIN 0x01008000, 3 cycles with pair steps of 170 and 190 DR-4, DR-9, a negative pair difference,
           degrees from ``p = 0``, 3 cycles of +179 and -179, 2     lock
           cycles of -179 and +179
empty      pair 1 below the threshold, pair 2 with a zero earlier   DR-4, a pair with no counted bin, a
           element (count 256, sum zero), window 200 to 100, zero   pair sum of zero
           data at threshold 0, a window of one bin
fullscale  every sample at (-32768, -32768), then full-scale corner DR-7, saturation, 32-bit unsigned
           samples with a quarter-turn step, then THRESHOLD         magnitude compare
           0x80000000 and 0xFFFFFFFF
tags       5 good cycles between beats discarded while hunting,     DR-10, tag sequence error, in_last
           slot 3, a skipped bin, a repeated bin in slot 2, a cycle early or missing, TAG_ERROR and the
           starting on bin 1, a restart in mid-cycle, in_last early abandoned count
           and, after a TAG_ERROR clear, in_last missing
settings   THRESHOLD and KP written in cycle 1 while the magnitude  DR-13, register write in mid-cycle
           of slot 2 bin 255 lies between the old and new
           thresholds, WINDOW and LOCK_TOL in cycle 2, GAIN at the
           first beat of cycle 3, read-only and unused bits
========== ======================================================== =======================================

Each case has five files. Every file begins with a comment line that names
the generator, which ``$readmemh`` skips.

============ ===================================================================================
file         content
============ ===================================================================================
in.hex       one input beat a line, 35 hex digits: {1'b0, last, slot[1:0], bin[7:0], data[127:0]}
apb.hex      one register write a line, 16 hex digits: {beat[15:0], address[15:0], data[31:0]}.
             The write completes before input beat ``beat`` (counted from 0) is offered, and
             writes for one beat are made in file order. A line with beat 0xFFFF closes the list.
out.hex      the expected output beats in order, in the layout of in.hex
final.hex    PHASE, STATUS & 0xFFFF0107, CYCLES and WINDOW after the last output beat
count.hex    the numbers of input beats, output beats and register writes (without the closing line)
============ ===================================================================================
