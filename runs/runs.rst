===========
Run table
===========

Each run that decided something has a record in this folder. The runs are
listed in the following table. Timing is at the slow corner (setup) and the fast
corner (hold); placement runs use ideal clocks and no parasitics. Area is the
standard-cell area without macros, taps and fill.

====  ========  ===========  =====  ========  ========  =========  ========  ===  ==========  =================
Run   Commit    Stage        LANES  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
====  ========  ===========  =====  ========  ========  =========  ========  ===  ==========  =================
T4    52daa1b   placement    4      -11.9     -48.6     -11.8      n/a       n/a  8,759       lanes-trial.rst
T3    52daa1b   placement    3      -10.9     -63.7     -13.4      n/a       n/a  7,731       lanes-trial.rst
P1    c3a68a5   placement    3      -17.0     -154.5    -13.2      n/a       n/a  7,755       place-1.rst
R1    32c248b   clock tree   3      -14.5     -255.4    +5.0       n/a       n/a  n/a         route-1.rst
R1    32c248b   glob. route  3      -27.3     -1,637.1  +5.0       0         n/a  n/a         route-1.rst
R1    32c248b   det. route   3      -14.7     -402.7    -6.5       0         2    8,619       signoff-1.rst
R2    d30f834   placement    3      -7.1      -22.9     -12.1      n/a       n/a  7,798       route-2.rst
R2    d30f834   clock tree   3      0.0       0.0       +12.0      n/a       n/a  n/a         route-2.rst
R2    d30f834   glob. route  3      -28.1     -2,061.2  +12.0      0         n/a  n/a         route-2.rst
R3    04c73a9   placement    3      -7.6      -30.9     -12.5      n/a       n/a  7,847       route-3.rst
R3    04c73a9   clock tree   3      +0.1      0.0       +12.0      n/a       n/a  n/a         route-3.rst
R3    04c73a9   glob. route  3      -23.0     -518.4    +12.0      0         n/a  n/a         route-3.rst
R3    04c73a9   det. route   3      -3.0      -4.7      +0.08      0         0    9,003       route-3.rst
R3E   b229d2d   ECO          3      +2.0      0.0       +0.08      0         0    9,003       route-3.rst
R4    415ad2f   placement    3      -3.9      -4.5      -12.0      n/a       n/a  7,848       route-4.rst
R4    415ad2f   clock tree   3      +0.4      0.0       +16.0      n/a       n/a  n/a         route-4.rst
R4    415ad2f   glob. route  3      0.0       0.0       +16.0      0         n/a  n/a         route-4.rst
R4    415ad2f   det. route   3      +1.4      0.0       +5.3       0         n/a  n/a         route-4.rst
R5    e8d74f9   clock tree   3      +0.4      0.0       +16.0      n/a       n/a  n/a         route-4.rst
R5    e8d74f9   glob. route  3      +0.3      0.0       +16.0      0         n/a  n/a         route-4.rst
R6    46e34a9   placement    3      -3.9      -4.5      -12.0      n/a       n/a  7,848       route-4.rst
R6    46e34a9   clock tree   3      +0.4      0.0       +16.0      n/a       n/a  n/a         route-4.rst
R6    46e34a9   glob. route  3      +0.3      0.0       +16.0      0         n/a  n/a         route-4.rst
R6    46e34a9   det. route   3      -8.2      -20.2     +7.7       0         0    8,676       route-4.rst
R6E   f72d5f7   ECO          3      +5.3      0.0       +7.7       0         0    8,676       route-4.rst
R7    46e34a9   placement    3      +5.6      0.0       -14.3      n/a       n/a  n/a         carry-trial.rst
R7    46e34a9   clock tree   3      +8.4      0.0       +16.0      n/a       n/a  n/a         carry-trial.rst
R7    46e34a9   glob. route  3      +0.7      0.0       +16.0      0         n/a  n/a         carry-trial.rst
R8    d5a634d   ECO          3      +5.3      0.0       +7.7       0         0    8,676       release-1.0.1.rst
R9    a5c82d4   ECO          3      +5.3      0.0       +7.7       0         0    8,676       release-1.0.1.rst
K10   15d2b81*  clock tree   3      +1.9      0.0       +16.0      n/a       n/a  n/a         release-1.1.rst
K10   15d2b81*  glob. route  3      +0.1      0.0       +16.0      0         n/a  n/a         release-1.1.rst
C1    afffe3e   placement    3      +1.6      0.0       -12.4      n/a       n/a  7,846       release-1.1.rst
C1    afffe3e   glob. route  3      +0.05     0.0       +16.0      0         n/a  n/a         release-1.1.rst
R10   72aadb4   placement    3      +1.6      0.0       -12.4      n/a       n/a  7,846       release-1.1.rst
R10   72aadb4   clock tree   3      +11.8     0.0       +16.0      n/a       n/a  n/a         release-1.1.rst
R10   72aadb4   glob. route  3      +0.2      0.0       +16.0      0         n/a  n/a         release-1.1.rst
R10   72aadb4   det. route   3      -11.5     -12.8     -1.0       0         0    8,116       release-1.1.rst
R10E  72aadb4   ECO          3      +8.3      0.0       +5.2       0         0    8,116       release-1.1.rst
R12   b66fec9   placement    3      +1.6      0.0       -12.4      n/a       n/a  7,846       release-1.1.rst
R12   b66fec9   clock tree   3      +14.7     0.0       +16.0      n/a       n/a  n/a         release-1.1.rst
R12   b66fec9   glob. route  3      +15.0     0.0       +16.0      0         n/a  n/a         release-1.1.rst
R12   b66fec9   det. route   3      +2.2      0.0       +12.1      0         0    8,120       release-1.1.rst
R12E  cc4733d   ECO          3      +2.2      0.0       +2.2       0         0    8,120       release-1.1.rst
R13   77eed84   placement    3      +1.6      0.0       -12.4      n/a       n/a  7,846       release-1.1.rst
R13   77eed84   clock tree   3      +14.7     0.0       +16.0      n/a       n/a  n/a         release-1.1.rst
R13   77eed84   glob. route  3      +15.0     0.0       +16.0      0         n/a  n/a         release-1.1.rst
R13   77eed84   det. route   3      +2.2      0.0       +12.1      0         0    8,120       release-1.1.rst
R13   77eed84   ECO          3      +2.2      0.0       +2.2       0         0    8,120       release-1.1.rst
R9R   a5c82d4   ECO          3      +5.3      0.0       +7.7       0         0    8,676       release-1.1.rst
R6R   480404d   ECO          3      +5.3      0.0       +7.7       0         0    8,676       release-1.1.rst
R14   77eed84   ECO          3      +2.2      0.0       +2.2       0         0    8,120       release-1.1.rst
R15   c033a13   placement    3      -2.1      -2.5      -12.3      n/a       n/a  7,795       release-1.2.rst
R15   c033a13   clock tree   3      +1.6      0.0       +16.0      n/a       n/a  n/a         release-1.2.rst
R15   c033a13   glob. route  3      +15.2     0.0       +16.0      0         n/a  n/a         release-1.2.rst
R15   c033a13   det. route   3      +21.2     0.0       +0.5       0         0    8,054       release-1.2.rst
R15   06a6eb7   ECO          3      +21.2     0.0       +9.7       0         0    8,054       release-1.2.rst
R16   6967d23   ECO          3      +21.2     0.0       +9.7       0         0    8,054       release-1.2.rst
R17   866367f   placement    3      -3.9      -10.1     -12.8      n/a       n/a  7,859       release-1.2.1.rst
R17   866367f   clock tree   3      -4.1      -4.1      +16.0      n/a       n/a  n/a         release-1.2.1.rst
R17   866367f   glob. route  3      +15.0     0.0       +16.0      0         n/a  n/a         release-1.2.1.rst
R17   866367f   det. route   3      +11.4     0.0       +9.1       0         0    8,107       release-1.2.1.rst
R17   a41222f   ECO          3      +11.4     0.0       +9.1       0         0    8,107       release-1.2.1.rst
R18   8fb0d2f   ECO          3      +11.4     0.0       +9.1       0         0    8,107       release-1.2.1.rst
R19   6db9ec8   ECO          3      +11.4     0.0       +9.1       0         0    8,107       bench-far.rst
====  ========  ===========  =====  ========  ========  =========  ========  ===  ==========  =================

The routed rows of R1, R3, R4 and R6 and the ECO rows of R3E, R6E, R8, R9,
R10E, R12E, R13, R9R, R6R, R14, R15, R16, R17, R18 and R19 give the sign-off figures (``signoff run`` with
extracted parasitics, slow corner for setup and fast corner for hold, both
modes). The ECO of R15 made no edit, and its row gives S15, the sign-off of its
database at commit 06a6eb7. The ECO of R17 at 866367f made no edit and its
sign-off failed on slew; its ECO row gives S17, the sign-off after the ECO of
commit a41222f, which swapped one flop to low Vt. The routed rows of R10, R12, R13, R15 and R17 give the ECO stage's own
extraction of the routed database before the ECO; on R12 sign-off found a hold
miss of 2.1 ps at SS on ``scan_in[10]`` that this extraction did not show
(release 1.1 record, section 6), and R12E mended it.
K10 ran the tree scripts of a working copy on 15d2b81 (marked \*) on the
placed database of R9.

Hold at placement is judged with ideal clocks before hold repair, so it is given
only as a sign of the work left for the tree and the router.
