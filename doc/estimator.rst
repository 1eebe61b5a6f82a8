Estimator
=========

The estimator keeps a Kalman filter for every channel and turns its state
into the channel's coefficient set. After each dump it reads every channel's
record from the history, updates the channel's state in the state memory and
stages a new set over the coefficient bus. It is a small microcoded machine:
a sequencer with a microcode ROM, a register file of 32 words of 24 bits, a
two-cycle ALU, a pipelined 24x24 multiply-accumulate and an iterative CORDIC.
All arithmetic is two's complement, every narrowing rounds half up and then
saturates or wraps as the instruction says.

This chapter gives the filter, the formats, the state record, the instruction
set, the whole program and the exact cycle timing, so that you can model the
estimator bit for bit and cycle for cycle.

.. contents::
   :local:
   :depth: 1

Units
-----

=================== ============================================================
module              contents
=================== ============================================================
``cal_estimator``   top of the unit: ALU, memory ports, record and read-back
                    registers, set staging, AHB access to both memories
``cal_est_seq``     pass and channel control, microcode ROM, instruction
                    register, issue and write-back control, events and counters
``cal_est_regfile`` 32 words of 24 bits, three read ports, two write ports
``cal_est_mac``     24x24 multiply-accumulate, three pipeline stages
``cal_est_cordic``  CORDIC, one iteration per cycle
``u_state``         ``cal_sram_128x64``, the state memory
``u_table``         ``cal_sram_256x32``, the delay table
=================== ============================================================

The estimator's datapath registers are clocked through ``cal_clock_gate``
cells whose enable is high only while a pass or the init pass runs, or while
an AHB access to one of the memories is served. Control flops take the
synchronous reset.

Operation
---------

Passes
~~~~~~

A pass starts when ``dump_done`` is high while the estimator is idle and
``est_en`` is high. The pass takes the history slot ``dump_seq`` of that cycle and
processes channels 0 to N-1 in order, one after the other, each with the
program of section `Program`_. For every channel the program requests the
channel's record of that dump (``hist_req``) and the channel's live active set
(``rb_req``), then takes one of three paths:

============================ ================= ===========================================
record and state record      path              work
============================ ================= ===========================================
en_all clear                 skip              nothing is written
mixed set, or gen differs    predict only      predict, write the state back, keep the live
from the kept generation                       set, stage no set
otherwise                    measure           predict, three measurement updates, new
                                               set staged, state written back, live set kept
============================ ================= ===========================================

The decision uses only the record's flags and the generation kept in the state
record, never the live channel enables.

Kept set
~~~~~~~~

The record's sums are residuals: they were formed from samples already
corrected by the set that was active during the dump. To measure the channel's
own gain, phase and delay, the estimator needs that set. Every pass that does
not skip a channel reads the channel's live active set and generation back and
keeps them in word 7 of the channel's state record. In the next pass a record
that is not mixed and carries the kept generation was corrected entirely by
the kept set, wherever the read-back fell:

* A copy between the channel's first and last sample of the dump sets mixed,
  however many there were.
* A copy after the keep and up to the channel's first sample of the dump sets
  mixed through the read-back mark ("Abeam-CAL specification", section
  "Generation and enable of a sample"). This covers a set that an earlier
  pass staged and that was still pending at the read-back, together with the
  set that the pass itself stages after the keep, and every copy after the
  last keep of a channel that later passes skipped. The keep (``STK``) comes
  after the read-back in the channel's program and before ``STAGE``, so
  between the two at most one copy can happen, that of the set pending at the
  read-back. That copy inverts the generation.
* A read-back after the channel's last sample of the dump can only fall while
  round 1,023 waits for its later slots, because the pass that made it must
  end before the dump's ``dump_done``. No copy can happen then: a chirp starts
  a round, which would cut round 1,023 short, and such a dump raises no
  ``dump_done``.

The measurement then adds the kept set to the residual. A copy between the
end of a dump and the read-back is harmless for that dump's own record,
because the dump's last sample still had the kept generation.

The init pass reads back the live set of every channel, so after a restart
word 7 holds the set that the lane really uses, whatever its generation. A
skipped channel keeps its word 7, and every copy after its last keep counts
for the read-back mark, so the first clean dump of a re-enabled channel that
had a copy is taken as predict only, and that pass brings word 7 up to date.

Init pass
~~~~~~~~~

When the stopped estimator sees ``est_en`` high, and no AHB access to the
state memory is in progress, it first runs the init pass, which writes a complete record into every one of the N
channels, enabled or not. For each channel it writes the default state and
covariance of section `Default record`_ and keeps the channel's live set and
generation, read back as in a pass. The constants (words 5 and 6, and Qt in
word 4) are written with their defaults only by the first init pass that
completes after ``rst_n``. Later init passes keep the constants that the
memory holds, so you can change them over AHB while the estimator is parked
and they survive the next enable. An init pass that is cut short by clearing
``est_en`` does not count as completed.

``dump_done`` is ignored during the init pass: it neither starts a pass nor
raises the overrun event. A ``dump_done`` in the cycle in which the stopped
estimator sees ``est_en`` high starts no pass and raises no overrun either.
The counters ``meas_count``, ``pred_count`` and ``update_cycles`` are cleared
when the init pass starts.

Parking
~~~~~~~

The estimator looks at ``est_en`` when it is idle and at the end of every
channel (in the cycle of the channel's ``END`` instruction). If it is low
there, the estimator stops from the next cycle on and abandons the rest of the
pass or init pass. A channel in progress is always finished, so
its state record and its staged set belong together. ``est_en`` pulses shorter
than a channel are therefore not seen.

``parked`` is high when the estimator is stopped and ``est_en`` is low. Only
then does AHB get the state memory. ``busy`` is high while a pass or the init
pass runs.

Overrun
~~~~~~~

A ``dump_done`` that arrives while a pass is running (from the cycle after the
pass's own ``dump_done`` up to and including the cycle of the last channel's
``END``) raises ``ev_overrun`` and is otherwise dropped: the running pass
finishes normally and no pass is made for that dump. The records of the
dropped dump stay in the history. With the budget of section `Timing`_ this
happens when history reads wait for long runs of dump writes, or when
``rx_first`` out of turn makes rounds, and so dumps, shorter than a pass.

Events and counters
~~~~~~~~~~~~~~~~~~~

=================== =========================================================================
output              behaviour
=================== =========================================================================
``ev_update_done``  one-cycle pulse in the cycle after the last channel's ``END`` of a pass
``ev_overrun``      one-cycle pulse in the cycle after a dropped ``dump_done``
``ev_clamp``        one-cycle pulse in the cycle after a ``TIDX`` that clamped the index
``meas_count``      +1 (wrapping) in the cycle after each ``END MEAS``
``pred_count``      +1 (wrapping) in the cycle after each ``END PRED``
``update_cycles``   with ``cw_valid`` high in cycle t for the pass started by ``dump_done``
                    in cycle d, takes t - d from cycle t+1 on if that is larger, and
                    saturates at 65,535
``busy``            high from the cycle after the start of a pass or the init pass until the
                    cycle of its last ``END`` (or the ``END`` at which it parks)
``parked``          estimator stopped and ``est_en`` low
=================== =========================================================================

The three counters are cleared at the end of the cycle in which the init pass
starts, so they read zero from the first cycle of the init pass.

Filter
------

State and covariance
~~~~~~~~~~~~~~~~~~~~

Each channel has four states: the gain a (the channel's prompt response
relative to the reference magnitude), the phase theta and the phase rate omega
(in turns and turns per dump), and the delay tau (the fractional delay, in
samples, that the filter should add). The time step is one dump: every pass
that does not skip the channel predicts once.

The state transition couples only theta and omega (theta takes theta +
omega), the process noise is diagonal, and each of the three measurements
observes one state. Starting from a block-diagonal covariance, the filter
therefore never creates a covariance between the blocks {a}, {theta, omega}
and {tau}. The estimator stores only the five words that can differ from zero
(Paa, Pth, Pto, Poo, Ptt). The other five words of the symmetric 4x4
covariance are exactly zero, in exact and in fixed-point arithmetic, so the
reduced form is the full filter.

Each block's covariance is stored divided by the variance of its own
measurement noise. A scalar update then needs only the quotient
w = 1/(1 + h^2 P), which lies in (0, 1] whatever the noise level, and the
Kalman gain follows from it by multiplication. The measurement noise itself
disappears from the record, and the process noise constants are given in the
same normalized units (Q divided by the measurement noise variance), which is
all that sets the filter's gains.

Predict
~~~~~~~

======= ==================================================
state   predicted value
======= ==================================================
theta   theta + omega (wraps)
Pth     Pth + 2 Pto + Poo + Qth
Pto     Pto + Poo
Poo     Poo + Qom
Paa     Paa + Qa
Ptt     Ptt + Qt
======= ==================================================

a, omega and tau are unchanged. The program fixes the order and the rounding
of each sum.

Measurements
~~~~~~~~~~~~

From the record, with P = PI + j PQ, E = EI + j EQ, L = LI + j LQ, and from
the kept set g = g_re + j g_im and kept index i_k:

=========== ========================================================================
symbol      value
=========== ========================================================================
m_P         \|P\| / K, where K is the reference magnitude (the prompt sum of a
            channel with unit gain and no error, set by the constant C = 1/K)
m_E, m_L    \|E\| / K, \|L\| / K
\|g\|       magnitude of the kept gain
dphi        arg P - arg g - theta, in turns, wrapping
tau_k       i_k / 256, the delay of the kept set
=========== ========================================================================

The CORDIC in vectoring mode gives every magnitude and angle. Its magnitudes
carry the CORDIC gain, which the program removes with the constant
Kc = 1/1.6467602 on the MAC (folded into C for the three sums).

The three measurement models:

=========== =================================== =============== ===========================================
update      measurement                         h               innovation nu
=========== =================================== =============== ===========================================
amplitude   m_P = \|g\| a                       \|g\|           m_P - \|g\| a
phase       m_P (arg P - arg g) = m_P theta     m_P             m_P dphi
delay       h_t tau_k - (m_L - m_E) = h_t tau   m_E + m_P + m_L h_t (tau_k - tau) + (m_E - m_L)
=========== =================================== =============== ===========================================

The phase measurement is scaled by m_P so that its noise has a constant
variance (the noise of a sum's quadrature component) whatever the signal
level. The delay discriminator m_L - m_E is not normalized for the same
reason. With a residual lateness e of the corrected signal, m_L - m_E is
about e h_t, so tau_k - e is the delay that would centre the prompt.

Update
~~~~~~

Each update acts on its own block. With Pn the block's normalized covariance
and e_i selecting the observed state, t = h Pn e_i, and the update is:

=============== ==================================
step            value
=============== ==================================
S               1 + h t_i
w               1 / S (one CORDIC division)
k               w t
state           x + k nu
covariance      Pn - k t^T
=============== ==================================

For the amplitude and delay blocks t has one element. For the phase block
t = (m_P Pth, m_P Pto), k = (k_th, k_om), and the new covariance is
Pth - k_th t_th, Pto - k_th t_om and Poo - k_om t_om. theta and omega take
their increments modulo one turn. The measurement count in word 0 goes up by
one with every measured pass.

New coefficient set
~~~~~~~~~~~~~~~~~~~

From the updated state the program computes, in this order:

#. r = 1/a by CORDIC division, saturated to the range of S2.21.
#. (g_re, g_im) = r Kc rotated by -theta (CORDIC rotation), which is
   (1/a) exp(-j 2 pi theta) and cancels the channel's error.
#. The delay index i = round(tau x 256), half up, clamped to 0..255. A clamp
   raises ``ev_clamp``.
#. The taps h0, h1, h2 from word i of the delay table.
#. g_re and g_im narrowed from S2.21 to S1.10, half up, saturated to
   [-2048, 2047].

The set {g_im, g_re, table word [29:0], i} is staged with ``cw_valid``.

Formats
-------

"Scale 2^-n" means that the stored integer v stands for v x 2^-n. Every
estimator word is 24 bits.

========== ================================== =========== ===================== ============
word       quantity                           scale       range                 narrowing
========== ================================== =========== ===================== ============
a          gain                               2^-21       [-4, 4)               saturate
theta      phase, turn                        2^-24       one turn              wrap
omega      phase rate, turn per dump          2^-24       [-0.5, 0.5)           wrap
tau        delay, sample                      2^-21       [-4, 4)               saturate
Paa, Ptt   normalized variance                2^-20       [-8, 8)               saturate
Pth        normalized variance                2^-20       [-8, 8)               saturate
Pto        normalized covariance, per dump    2^-30       [-2^-7, 2^-7)         saturate
Poo        normalized variance, per dump^2    2^-40       [-2^-17, 2^-17)       saturate
Qa, Qt     process noise, as Paa and Ptt      2^-20                             --
Qth        process noise, as Pth              2^-20                             --
Qom        process noise, as Poo              2^-40                             --
C          1/K, K the reference magnitude     2^-35       K above 4,096         --
count      measurement updates                1           16 bits               wrap
Kc         1/1.6467602                        2^-23       5,094,007             --
g_re, g_im kept or new gain                   2^-21       S1.10 shifted left 11 saturate
tau_k      kept delay i_k/256                 2^-21       [0, 1)                --
m_P ...    normalized magnitudes              2^-21       [-4, 4)               saturate
S, 1       update denominator                 2^-16       [-128, 128)           saturate
w, 1/a     CORDIC quotients                   2^-21       [-4, 4)               saturate
k_a, k_th  Kalman gains                       2^-21                             saturate
k_om       Kalman gain of omega               2^-31                             saturate
k_t        Kalman gain of tau                 2^-21                             saturate
nu_a, nu_t innovations                        2^-21                             saturate
nu_th      phase innovation x m_P             2^-22       [-2, 2)               saturate
dphi       phase innovation                   2^-24       one turn              wrap
========== ================================== =========== ===================== ============

Record sums enter the register file as integers (scale 1), sign-extended from
20 bits. CORDIC magnitudes of the sums are integers too, and angles use the
scale of theta.

State record
------------

Channel c owns words 8c to 8c+7 of ``u_state``. Bits not listed are written
as zero by the estimator and ignored when read.

====== ========= ========= ===========
word   [23:0]    [47:24]   [63:48]
====== ========= ========= ===========
0      a         tau       count
1      theta     omega     --
2      Paa       Ptt       --
3      Pth       Pto       --
4      Poo       Qt        --
5      C         Qa        --
6      Qth       Qom       --
====== ========= ========= ===========

Word 7 keeps the set read back in the last pass that did not skip the
channel: bits [61:0] are the set in its lane layout and bit 62 its generation.

Default record
~~~~~~~~~~~~~~

========== ============ =================
word       value        meaning
========== ============ =================
a          2,097,152    1.0
tau        0            0 sample
count      0
theta      0            0 turn
omega      0            0
Paa        4,194,304    4.0
Ptt        4,194,304    4.0
Pth        4,194,304    4.0
Pto        0            0
Poo        4,194,304    2^-18
Qt         16           2^-16
C          1,048,576    K = 32,768
Qa         16           2^-16
Qth        16           2^-16
Qom        256          2^-32
word 7     live set     read back
========== ============ =================

K = 32,768 is the prompt sum of a code injected at 1/16 of full scale (32
steps of the correlator's 10-bit input over 1,024 samples). Set C to 2^35/K
for the injection level in use. A variance of 4.0 gives the prior a weight of
a quarter of one measurement, so the first measured dumps set the state.

Datapath
--------

Register file
~~~~~~~~~~~~~

r0 reads as zero and ignores writes. The program keeps this allocation:

======== ========= ======================= ======== ========= ========================
register name      content                 register name      content
======== ========= ======================= ======== ========= ========================
r0       zero      0                       r16      gre       kept g_re
r1       a         gain                    r17      gim       kept g_im
r2       tau       delay                   r18      tauk      kept delay
r3       cnt       count x 2^8             r19      one       1
r4       th        theta                   r20      one16     2^16 (1.0 for S)
r5       om        omega                   r21      one21     2^21 (1.0)
r6       paa       Paa                     r22      kc        Kc
r7       ptt       Ptt                     r23      cinc      2^8
r8       pth       Pth                     r24-r31  t0-t7     temporaries
r9       pto       Pto
r10      poo       Poo
r11      qt        Qt
r12      c         C, then C Kc
r13      qa        Qa
r14      qth       Qth
r15      qom       Qom
======== ========= ======================= ======== ========= ========================

The register file is not reset and keeps its contents from channel to
channel. The program never reads a register of a channel before writing it in
the same channel.

Instruction timing
~~~~~~~~~~~~~~~~~~

An instruction issues in the cycle in which it is in the instruction register,
and every instruction except ``NOP`` and ``WAITR`` takes exactly one cycle.
The next instruction (or the branch target) issues in the following cycle, so
a taken branch costs nothing. Registers are read in the issue cycle t. Results
are written at the end of a later cycle and can be read from the cycle given
below. Two write ports (one for the one-cycle results, one for the MAC and
memory loads) never collide, because only one instruction issues per cycle.

=================================== ===================================== ===================
instructions                        result written at the end of cycle    readable from cycle
=================================== ===================================== ===================
ADD, SUB, LDI, LDR, CGET            t+1                                   t+2
MAC, LD                             t+3                                   t+4
ST, STK                             memory written at the end of t+1      --
CVEC, CROT, CDIV                    CORDIC outputs at the end of t+26     t+27
TIDX                                taps at the end of t+3                t+4 (STAGE)
LD w, GEN                           kept generation at the end of t+3     t+5 (BR PRED)
=================================== ===================================== ===================

``BR`` reads its condition from flags registered in the cycle before it, so
``BR SKIP`` and ``BR PRED`` see a record from the second cycle after the one
in which it was captured (the cycle after ``WAITR`` completes), and
``BR PRED`` sees the kept generation five cycles after its ``LD``.

The program is scheduled so that no instruction reads a value before it is
readable, so a model may execute the instructions in order and apply each
result at once, with one exception: ``CGET`` and ``STAGE`` read the CORDIC
output registers, which hold the result of the last operation that has
completed. The program issues the next CORDIC operation before it reads the
previous one's results, so a model must keep each operation's result until
the next one completes (the program table names the operation that each
``CGET`` reads).

The CORDIC accepts a new operation 25 cycles after the previous one issued,
and the program never issues one earlier. The last write of a channel lands
before the channel's ``END``.

ALU
~~~

``ADD`` and ``SUB`` form the exact 25-bit sum or difference and narrow it to
24 bits: with ``WRAP`` they keep the low 24 bits, otherwise they clamp to
[-2^23, 2^23-1]. ``LDI``, ``LDR`` and ``CGET`` pass their value through the
same path unchanged.

MAC
~~~

``MAC rd, ra, rb, rc, F`` computes, with p = ra x rb exact (48 bits):

#. p takes -p when ``NEG`` is given.
#. q = (p + 2^(F-1)) >>> F for F from 1 to 31, and q = p for F = 0. ``>>>``
   is an arithmetic shift right, so this rounds half up.
#. s = rc + q, exact.
#. rd = s narrowed to 24 bits, wrapped with ``WRAP``, else saturated.

So rd = rc + round(±ra rb / 2^F), and with rc at the result's scale the MAC
aligns, adds and rounds in one instruction. The multiplier is split into four
12x12 products registered in the first stage, summed with the sign and the
rounding constant in the second, shifted, added to rc and narrowed in the
third, which writes the register file.

CORDIC
~~~~~~

The CORDIC has 30-bit registers X and Y, a 26-bit register Z and runs
N_iter = 24 iterations in every mode. Operands are latched in the issue cycle
t, the pre-rotation loads X, Y and Z at the end of t+1, iteration i (0 to 23)
runs in cycle t+2+i, and the outputs are rounded into the output registers at
the end of t+26. A = 1.6467602 is the gain of the 24 iterations. The angle
constants, in units of 2^-26 turn, are A_i = round(atan(2^-i) x 2^26 / (2 pi)):

==== =========== ==== =========== ==== =========== ==== ===========
i    A_i         i    A_i         i    A_i         i    A_i
==== =========== ==== =========== ==== =========== ==== ===========
0    8,388,608   6    166,872     12   2,608       18   41
1    4,952,084   7    83,441      13   1,304       19   20
2    2,616,545   8    41,721      14   652         20   10
3    1,328,199   9    20,861      15   326         21   5
4    666,677     10   10,430      16   163         22   3
5    333,664     11   5,215       17   81          23   1
==== =========== ==== =========== ==== =========== ==== ===========

Vectoring, ``CVEC ra, rb`` with x = ra, y = rb:

* pre-rotation: if x >= 0, X = 4x, Y = 4y, Z = 0; if x < 0 and y >= 0,
  X = 4y, Y = -4x, Z = 2^24; if x < 0 and y < 0, X = -4y, Y = 4x,
  Z = -2^24;
* iteration i: if Y >= 0, X += Y >>> i, Y -= X >>> i, Z += A_i; otherwise
  X -= Y >>> i, Y += X >>> i, Z -= A_i (all from the old X and Y); Z wraps
  modulo 2^26;
* X is then A times the magnitude and Z the angle of (x, y), in 2^-26 turn.

Rotation, ``CROT ra, rb, rc`` with x = ra, y = rb and angle z = rc (scale
2^-24 turn):

* pre-rotation: if z >= 2^22, X = -4y, Y = 4x, Z = 4z - 2^24; if
  z < -2^22, X = 4y, Y = -4x, Z = 4z + 2^24; otherwise X = 4x, Y = 4y,
  Z = 4z;
* iteration i: if Z >= 0, X -= Y >>> i, Y += X >>> i, Z -= A_i; otherwise
  X += Y >>> i, Y -= X >>> i, Z += A_i;
* (X, Y) is then A times (x, y) rotated by z. The program pre-scales x by
  Kc, so the result has unit gain.

Division, ``CDIV ra, rb`` with divisor x = ra and dividend y = rb, both at
the same scale:

* pre-rotation: X = 4x, Y = 4y, Z = 0;
* step k from 0 to 23 with s = k - 2: D = X << 2 for s = -2, X << 1 for
  s = -1, X >>> s otherwise; if (Y >= 0) equals (X >= 0),
  Y -= D and Z += 2^(21-s), otherwise Y += D and Z -= 2^(21-s);
* Z is then y/x at scale 2^-21, within 2^-21, when y/x lies in (-8, 8).

Outputs, in all modes: X_out = sat24((X + 2) >>> 2),
Y_out = sat24((Y + 2) >>> 2), and Z_out = wrap24((Z + 2) >>> 2) after
vectoring and rotation, Z_out = sat24(Z) after division. ``CGET`` reads
X_out, Y_out or Z_out. The program reads the magnitude from X_out and the
angle from Z_out of a vectoring, the quotient from Z_out of a division, and
``STAGE`` takes g_re and g_im from X_out and Y_out of the rotation. X and Y
cannot overflow for any 24-bit operands.

Memories
~~~~~~~~

A request that the estimator issues in cycle t is in the SRAM request
registers at the end of t, reaches the macro in cycle t+1, and read data is
valid in t+3 at the wrapper's output register. ``LD`` selects its field from
that word in cycle t+3:

======= =================================================
field   value written to rd
======= =================================================
LO      bits [23:0]
HI      bits [47:24]
TOP     bits [63:48] followed by eight zeros
GRE     bits [49:38] sign-extended, shifted left by 11
GIM     bits [61:50] sign-extended, shifted left by 11
IDX     bits [7:0] shifted left by 13
GEN     bit 62 into the kept-generation flag (no register)
======= =================================================

The address of word w of channel c is 8c + w. The estimator has priority on
both memories. It is the only user of the state memory unless it is parked.

Instruction set
---------------

c is the channel in progress. "narrow" is saturation to 24 bits, or
wrapping with ``WRAP``.

=========================== ==================================================================
instruction                 operation
=========================== ==================================================================
``NOP n``                   nothing, for n cycles (1 to 256)
``ADD rd, ra, rb [,WRAP]``  rd = narrow(ra + rb)
``SUB rd, ra, rb [,WRAP]``  rd = narrow(ra - rb)
``LDI rd, v``               rd = v (24 bits)
``LDR rd, f``               rd = record field f (EI, EQ, PI, PQ, LI, LQ), sign-extended
``CGET rd, s``              rd = CORDIC output s (X, Y or Z)
``MAC rd, ra, rb, rc, F``   rd = narrow(rc + round(±ra rb / 2^F)), options ``NEG`` and ``WRAP``
``LD rd, w, f``             rd = field f of word 8c+w, or the kept generation for ``LD w, GEN``
``ST w, ra, rb, rc``        word 8c+w = {rc[23:8], rb, ra}
``STK``                     word 8c+7 = {0, read-back generation, read-back set}
``CVEC ra, rb``             start a vectoring of (ra, rb)
``CROT ra, rb, rc``         start a rotation of (ra, rb) by rc
``CDIV ra, rb``             start the division rb / ra
``FETCH H``, ``B``, ``HB``  pulse ``hist_req`` (H) and ``rb_req`` (B) for channel c in the
                            next cycle, and forget earlier responses
``WAITR``                   hold until every response requested by the last ``FETCH``
                            has been captured, at least one cycle
``BR cond, label``          jump if cond: SKIP (record's en_all clear), PRED (record's
                            mixed set, or record's gen not equal to the kept generation),
                            FIRST (no init pass has completed since reset), ALWAYS
``TIDX ra``                 i = (ra + 2^12) >>> 13 clamped to 0..255, read table word i,
                            ``ev_clamp`` if clamped
``STAGE``                   stage {g_im, g_re, taps, i} on the coefficient bus
``END k``                   channel finished, k is INIT, SKIP, PRED or MEAS
=========================== ==================================================================

A ``FETCH`` in cycle t drives ``hist_req`` and ``rb_req`` high in cycle t+1
with ``hist_chan`` and ``rb_chan`` equal to c and ``hist_seq`` equal to the
pass's history slot. The record is captured at the end of the cycle in which
``hist_rvalid`` is high, and the read-back set and generation at the end of
the cycle in which ``rb_rvalid`` is high. A ``STAGE`` in cycle t drives
``cw_valid`` high in cycle t+1, with ``cw_chan`` equal to c and ``cw_set``
holding the set.

Encoding
~~~~~~~~

Microinstructions are 34 bits. Opcodes, in order from 0: NOP, ADD, SUB, LDI,
MAC, LD, ST, STK, LDR, CGET, CVEC, CROT, CDIV, FETCH, WAITR, BR, TIDX, STAGE,
END.

======= ========================================================================
bits    field
======= ========================================================================
[33:29] opcode
[28:24] rd, or the word of ST, the condition of BR (SKIP 0, PRED 1, FIRST 2,
        ALWAYS 3), the kind of END (SKIP 0, PRED 1, MEAS 2, INIT 3), or H in bit 1
        and B in bit 0 for FETCH
[23:19] ra, or the word of LD, the field of LDR (EI 0 to LQ 5) or of CGET (X 0,
        Y 1, Z 2)
[18:14] rb, or the field of LD (LO 0, HI 1, TOP 2, GRE 3, GIM 4, IDX 5, GEN 6)
[13:9]  rc
[8:4]   F
[3]     NEG
[2]     WRAP
[23:0]  immediate of LDI
[7:0]   target of BR, or n - 1 for NOP
======= ========================================================================

Unused bits are zero.

Program
-------

The ROM holds 202 instructions. A pass enters each channel at ``PASS``
(address 36) and the init pass at ``INIT`` (address 0). Cycle is the cycle of
the instruction counted from the channel's first instruction (cycle 0), on the
path that executes it, with the record arriving four cycles after
``hist_req``. Op 1 to op 9 number the CORDIC operations of a measured
channel.

====  =====  =======  =============================  ==============================
Addr  Label  Cycle    Instruction                    Note
====  =====  =======  =============================  ==============================
0     INIT   0        FETCH B                        live set
1            1        BR FIRST, INITF                no constants yet
2            2        LDI a, 2097152                 default state
3            3        LDI paa, 4194304
4            4        LDI ptt, 4194304
5            5        LDI pth, 4194304
6            6        LDI poo, 4194304
7            7        LD qt, 4, HI                   keep Qt
8            8        ST 0, a, zero, zero            write the record
9            9        ST 1, zero, zero, zero
10           10       ST 2, paa, ptt, zero
11           11       ST 3, pth, zero, zero
12           12       ST 4, poo, qt, zero
13           13       WAITR
14           14       STK                            keep the live set
15           15       END INIT
16    INITF  2        LDI a, 2097152                 default state
17           3        LDI paa, 4194304
18           4        LDI ptt, 4194304
19           5        LDI pth, 4194304
20           6        LDI poo, 4194304
21           7        LDI qt, 16                     default constants
22           8        LDI c, 1048576
23           9        LDI qa, 16
24           10       LDI qth, 16
25           11       LDI qom, 256
26           12       ST 0, a, zero, zero            write the record
27           13       ST 1, zero, zero, zero
28           14       ST 2, paa, ptt, zero
29           15       ST 3, pth, zero, zero
30           16       ST 4, poo, qt, zero
31           17       ST 5, c, qa, zero
32           18       ST 6, qth, qom, zero
33           19       WAITR
34           20       STK                            keep the live set
35           21       END INIT
36    PASS   0        FETCH HB                       record and live set
37           1        LD 7, GEN                      kept set
38           2        LD gre, 7, GRE
39           3        LD gim, 7, GIM
40           4        LD tauk, 7, IDX
41           5        LD th, 1, LO
42           6        WAITR
43           7        BR SKIP, SKIP                  not enabled for the whole dump
44           8        BR PRED, PRED                  mixed or generation mismatch
45           9        CVEC gre, gim                  op 1: kept gain
46           10       LD om, 1, HI                   state
47           11       LD pto, 3, HI
48           12       LD qth, 6, LO
49           13       LD pth, 3, LO
50           14       LD poo, 4, LO
51           15       LD qom, 6, HI
52           16       LD paa, 2, LO
53           17       LD qa, 5, HI
54           18       LD ptt, 2, HI
55           19       LD qt, 4, HI
56           20       LD c, 5, LO
57           21       LD a, 0, LO
58           22       LD tau, 0, HI
59           23       LD cnt, 0, TOP
60           24       LDI one, 1                     constants
61           25       LDI one16, 65536
62           26       LDI one21, 2097152
63           27       LDI kc, 5094007
64           28       LDI cinc, 256
65           29       LDR t0, PI                     prompt sums
66           30       LDR t1, PQ
67           31       MAC t6, pto, one, qth, 9       Qth + 2 Pto
68           32       MAC pto, poo, one, pto, 10     Pto + Poo
69           33       ADD th, th, om, WRAP           theta + omega
70           34       CVEC t0, t1                    op 2: prompt
71           35       ADD paa, paa, qa               Paa + Qa
72           36       ADD ptt, ptt, qt               Ptt + Qt
73           37       MAC t7, poo, one, t6, 20       ... + Poo
74           38       ADD poo, poo, qom              Poo + Qom
75           39       CGET t2, X                     op 1 magnitude
76           40       CGET t3, Z                     op 1 angle
77           41       MAC c, c, kc, zero, 23         C' = C Kc
78           42       MAC t2, t2, kc, zero, 23       h_a = \|g\|
79           43       ADD pth, pth, t7               Pth + ...
80           44-45    NOP 2
81           46       MAC t4, t2, paa, zero, 21      t_a = h_a Paa
82           47-49    NOP 3
83           50       MAC t5, t2, t4, one16, 25      S_a = 1 + h_a t_a
84           51-58    NOP 8
85           59       CDIV t5, one16                 op 3: w_a = 1 / S_a
86           60       NOP 1
87           61       CGET t0, X                     op 2 magnitude
88           62       CGET t1, Z                     op 2 angle
89           63       MAC t0, t0, c, zero, 14        m_P
90           64       SUB t1, t1, t3, WRAP           arg P - arg g
91           65       NOP 1
92           66       SUB t1, t1, th, WRAP           phase innovation
93           67       MAC t3, t2, a, t0, 21, NEG     nu_a = m_P - h_a a
94           68       MAC t6, t0, pth, zero, 21      t_th = m_P Pth
95           69       MAC t7, t0, pto, zero, 21      t_om = m_P Pto
96           70       MAC t1, t0, t1, zero, 23       nu_th = m_P dphi
97           71       NOP 1
98           72       MAC t2, t0, t6, one16, 25      S_th = 1 + m_P t_th
99           73-83    NOP 11
100          84       CDIV t2, one16                 op 4: w_th = 1 / S_th
101          85       NOP 1
102          86       CGET t5, Z                     op 3 quotient
103          87       NOP 1
104          88       MAC t5, t4, t5, zero, 20       k_a = t_a w_a
105          89       ADD cnt, cnt, cinc, WRAP       count + 1
106          90-91    NOP 2
107          92       MAC a, t5, t3, a, 21           a + k_a nu_a
108          93       MAC paa, t5, t4, paa, 21, NEG  Paa - k_a t_a
109          94       LDR t4, EI                     early sums
110          95       LDR t5, EQ
111          96-108   NOP 13
112          109      CVEC t4, t5                    op 5: early
113          110      NOP 1
114          111      CGET t2, Z                     op 4 quotient
115          112      NOP 1
116          113      MAC t4, t6, t2, zero, 20       k_th = t_th w_th
117          114      MAC t5, t7, t2, zero, 20       k_om = t_om w_th
118          115-116  NOP 2
119          117      MAC th, t4, t1, th, 19, WRAP   theta + k_th nu_th
120          118      MAC om, t5, t1, om, 29, WRAP   omega + k_om nu_th
121          119      MAC pth, t4, t6, pth, 21, NEG  Pth - k_th t_th
122          120      MAC pto, t4, t7, pto, 21, NEG  Pto - k_th t_om
123          121      MAC poo, t5, t7, poo, 21, NEG  Poo - k_om t_om
124          122      LDR t4, LI                     late sums
125          123      LDR t5, LQ
126          124-133  NOP 10
127          134      CVEC t4, t5                    op 6: late
128          135      NOP 1
129          136      CGET t3, X                     op 5 magnitude
130          137      NOP 1
131          138      MAC t3, t3, c, zero, 14        m_E
132          139      SUB t7, zero, th, WRAP         -theta
133          140      ST 1, th, om, zero             write back
134          141      ST 3, pth, pto, zero
135          142      ST 4, poo, qt, zero
136          143      ADD t2, t3, t0                 m_E + m_P
137          144      SUB t0, tauk, tau              tau_k - tau
138          145-158  NOP 14
139          159      CDIV a, one21                  op 7: r = 1 / a
140          160      NOP 1
141          161      CGET t1, X                     op 6 magnitude
142          162      NOP 1
143          163      MAC t1, t1, c, zero, 14        m_L
144          164-166  NOP 3
145          167      ADD t2, t2, t1                 h_t = m_E + m_P + m_L
146          168      SUB t3, t3, t1                 m_E - m_L
147          169      MAC t4, t2, ptt, zero, 21      t_t = h_t Ptt
148          170      MAC t3, t2, t0, t3, 21         nu_t
149          171-172  NOP 2
150          173      MAC t5, t2, t4, one16, 25      S_t = 1 + h_t t_t
151          174-183  NOP 10
152          184      CDIV t5, one16                 op 8: w_t = 1 / S_t
153          185      NOP 1
154          186      CGET t6, Z                     op 7 quotient
155          187      NOP 1
156          188      MAC t6, t6, kc, zero, 23       x0 = r Kc
157          189-208  NOP 20
158          209      CROT t6, zero, t7              op 9: rotate by -theta
159          210      NOP 1
160          211      CGET t5, Z                     op 8 quotient
161          212      NOP 1
162          213      MAC t5, t4, t5, zero, 20       k_t = t_t w_t
163          214-216  NOP 3
164          217      MAC tau, t5, t3, tau, 21       tau + k_t nu_t
165          218      MAC ptt, t5, t4, ptt, 21, NEG  Ptt - k_t t_t
166          219-220  NOP 2
167          221      TIDX tau                       delay index, taps
168          222      ST 0, a, tau, cnt              write back
169          223      ST 2, paa, ptt, zero
170          224      STK                            keep the live set
171          225-235  NOP 11
172          236      STAGE                          op 9 result
173          237      END MEAS
174   PRED   9        LDI one, 1
175          10       LD om, 1, HI
176          11       LD paa, 2, LO
177          12       LD ptt, 2, HI
178          13       LD pth, 3, LO
179          14       LD pto, 3, HI
180          15       LD poo, 4, LO
181          16       LD qt, 4, HI
182          17       LD qa, 5, HI
183          18       LD qth, 6, LO
184          19       LD qom, 6, HI
185          20-21    NOP 2
186          22       MAC t0, pto, one, qth, 9       Qth + 2 Pto
187          23       MAC pto, poo, one, pto, 10     Pto + Poo
188          24       ADD th, th, om, WRAP           theta + omega
189          25       ADD paa, paa, qa               Paa + Qa
190          26       ADD ptt, ptt, qt               Ptt + Qt
191          27       MAC t1, poo, one, t0, 20       ... + Poo
192          28       ADD poo, poo, qom              Poo + Qom
193          29-30    NOP 2
194          31       ADD pth, pth, t1               Pth + ...
195          32       ST 1, th, om, zero             write back
196          33       ST 2, paa, ptt, zero
197          34       ST 3, pth, pto, zero
198          35       ST 4, poo, qt, zero
199          36       STK                            keep the live set
200          37       END PRED
201   SKIP   8        END SKIP
====  =====  =======  =============================  ==============================

Timing
------

Cycles per channel
~~~~~~~~~~~~~~~~~~

========================= ======== ========================================
path                      cycles   ``cw_valid`` (from the channel's start)
========================= ======== ========================================
skip                      9        --
predict only              38       --
measure                   238      cycle 237
init, first after reset   22       --
init, later               16       --
========================= ======== ========================================

These hold when ``hist_rvalid`` comes four cycles after ``hist_req``. When
dump writes delay it by x cycles, ``WAITR`` holds x cycles longer and the
channel takes x cycles more.

From ``dump_done`` to ``cw_valid``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``dump_done`` be high in cycle d and let channel k take L_k cycles. Channel
0 starts in cycle d+1, and channel k in S_k = d + 1 + L_0 + ... + L_(k-1). A
measured channel stages its set with ``cw_valid`` in cycle S_k + 237, and the
lane's shadow holds it from S_k + 241 on. The set takes effect at the first
chirp boundary after that. The last channel ends in cycle S_(N-1) +
L_(N-1) - 1, ``ev_update_done`` is high in the cycle after, and a
``dump_done`` in that cycle starts the next pass.

The init pass is timed the same way from the cycle o in which the stopped
estimator sees ``est_en`` high (and no AHB access to the state memory is in
progress): channel 0 starts in cycle o+1, and the estimator is idle from the
cycle after the last channel's ``END``.

Budget
~~~~~~

With every channel measured, channel k stages its set in cycle d + 238(k+1).
At 16 channels the last set is staged in cycle d + 3,808 (``update_cycles``
3,808) and the pass ends in cycle d + 3,808, 46% of the 8,192-cycle dump. At
12 channels the figures are 2,856 and 6,144 cycles, also 46%. The 238
cycles of a measured channel are set by the nine CORDIC operations of 25
cycles each, which the program issues back to back from cycle 9, with the MAC
work of each update done while the next operation runs.

AHB access
----------

The register block passes one AHB access at a time with ``host_req``. Both
memories give the estimator priority.

=============================== ===================================================================
access                          outcome
=============================== ===================================================================
state memory, parked            served, ``host_done`` in cycle h+5
state memory, not parked        not made, ``host_done`` and ``host_error`` in cycle h+1
delay table                     served in the first cycle x >= h+1 without a ``TIDX``,
                                ``host_done`` in cycle x+4 (h+5 when nothing waits)
=============================== ===================================================================

h is the cycle in which ``host_req`` is high, and ``parked`` is taken in that
cycle. The state memory is addressed by ``host_addr`` = {word[6:0], half},
with half 0 for bits [31:0]. A read returns the addressed half on
``host_rdata`` with ``host_done``. A write to a state word is a
read-modify-write of the 64-bit word: the word is read in cycle h+2 and
written back, with the other half kept, at the end of cycle h+5. A table write
writes the whole 32-bit word at the end of cycle x+1. ``host_rdata`` is zero
after a write. While a state access is in progress the estimator does not
leave the stopped state, even if ``est_en`` rises, so the access completes
before the init pass starts.

Ports
-----

============== ===== ===== =====================================================
port           dir   width meaning
============== ===== ===== =====================================================
clk            in    1     core clock
rst_n          in    1     synchronized core reset, active low, synchronous use
scan_en        in    1     test enable of every clock gate
est_en         in    1     ``CTRL.est_en``
dump_done      in    1     one-cycle pulse: the last record of a dump is written
dump_seq       in    5     history slot of that dump
hist_req       out   1     one-cycle pulse: read a record
hist_chan      out   4     channel of the record
hist_seq       out   5     history slot of the dump to read
hist_rvalid    in    1     one-cycle pulse with the record
hist_rdata     in    128   the record
rb_req         out   1     one-cycle pulse: read back a live active set
rb_chan        out   4     channel
rb_rvalid      in    1     pulse four cycles after ``rb_req``
rb_set         in    62    the live active set
rb_gen         in    1     the live generation bit
cw_valid       out   1     stage a new set
cw_chan        out   4     channel
cw_set         out   62    the set
host_req       in    1     one-cycle pulse: an AHB access to the table or the
                           state memory
host_state     in    1     0 delay table, 1 state memory
host_addr      in    9     table word in [7:0], or state {word[6:0], half}
host_write     in    1     write
host_wdata     in    32    write data
host_done      out   1     one-cycle pulse: the access is finished
host_rdata     out   32    read data, with ``host_done``
host_error     out   1     with ``host_done``: refused state-memory access
busy           out   1     a pass or the init pass is running
parked         out   1     stopped with ``est_en`` low
ev_update_done out   1     pulse: a pass has finished
ev_overrun     out   1     pulse: ``dump_done`` dropped during a pass
ev_clamp       out   1     pulse: a delay index was clamped
update_cycles  out   16    longest ``dump_done`` to ``cw_valid`` time since the
                           init pass started
meas_count     out   16    measurement updates since the init pass started
pred_count     out   16    predict-only updates since the init pass started
============== ===== ===== =====================================================

The parameter ``NUM_CHANNELS`` (even, 12 to 16, default 16) sets N.
