================
Lanyard-RX: Runs
================

The following table lists the runs that decided something, newest last.
Timing is at the slow corner with 5% derates. Up to placement the clocks are
ideal, after it they are propagated, and the sign-off rows are sign-off's
own figures on extracted wires. The commit is the one whose files the run
used.

==========================  ==========  ===========  ========  =========  =========  ===========  =====  ============  =============
Run                         Commit      Stage        WNS ns    TNS ns     Hold ns    Overflow     DRC    Cell area     Record
==========================  ==========  ===========  ========  =========  =========  ===========  =====  ============  =============
function-1                  8c69981     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-1
place-1                     a5ce3f8     placement    -0.215    -3.706     -0.671     0.194 (GPL)  n/a    1.211 mm2     place-1
function-2                  e0f1cee     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-2
place-2                     e0f1cee     placement    -0.675    -22.907    -0.664     0.195 (GPL)  n/a    1.219 mm2     place-2
place-3                     4e37251     placement    -1.084    -156.640   -0.653     0.193 (GPL)  n/a    1.229 mm2     place-3
function-3                  e120cfd     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-3
place-4                     e120cfd     placement    +0.19     0.000      -0.655     0.192 (GPL)  n/a    1.235 mm2     place-4
backend-trial (cts)         a5ce3f8     clock tree   -0.01     -0.01      -0.07      n/a          n/a    58% util.     backend-trial
backend-trial (route)       a5ce3f8     det. route   n/a       n/a        n/a        0 (GRT)      0      n/a           backend-trial
signoff-trial               5c99958     sign-off     -1.124    -17.770    -0.053     n/a          n/a    n/a           signoff-trial
function-4                  8f4780e     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-4
place-5                     8f4780e     placement    -0.369    -12.510    -0.667     0.193 (GPL)  n/a    54% util.     place-5
backend-1 (cts)             8f4780e     clock tree   +0.25     0.000      +0.02      n/a          n/a    n/a           backend-1
backend-1 (grt)             8f4780e     glob. route  +0.046    0.000      +0.031     0 (GRT)      n/a    n/a           backend-1
backend-1 (route)           8f4780e     det. route   n/a       n/a        n/a        n/a          0      58.0% util.   backend-1
signoff-1                   8f4780e     sign-off     -0.861    -16.700    -0.263     n/a          open   58.0% util.   signoff-1
function-5                  8f4780e*    RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-5
signoff-2                   de082bc**   sign-off     -0.861    -16.700    -0.263     n/a          open   58.0% util.   signoff-2
backend-2 (eco)             b80d1f0     ECO          -0.65     -0.65      -0.21      n/a          0      58.2% util.   backend-2
signoff-3                   b80d1f0     sign-off     -0.653    -0.653     -0.205     n/a          open   58.2% util.   signoff-3
drc-4                       ada65b6     DRC, LVS     n/a       n/a        n/a        n/a          clean  58.2% util.   drc-4
tree-1 (grt)                8f4780e***  glob. route  +0.237    0.000      +0.033     0 (GRT)      n/a    n/a           tree-1
regions-1                   8f4780e***  placement    -11.780   -4557.07   -0.670     n/a          n/a    52% util.     regions-1
backend-3 (eco)             dba72c3     ECO          -0.88     -0.88      -0.00      n/a          0      n/a           backend-3
signoff-4                   dba72c3     sign-off     -0.880    -0.880     -0.002     n/a          clean  58.5% util.   signoff-4
function-6                  f5e8cef     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-6
place-6                     44afdd2     placement    -5.039    -646.441   -0.649     0.100 (GPL)  n/a    56% util.     place-6
regions-2                   b72d3ca***  placement    +0.789    0.000      -0.653     n/a          n/a    54% util.     regions-2
regions-3                   4ce64cd     placement    -3.729    -1164.822  -0.649     n/a          n/a    54% util.     regions-3
place-7                     69bf26e     placement    -0.221    -0.305     -0.671     0.099 (GPL)  n/a    54% util.     place-7
function-7                  aaba514     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-7
ci-2                        0f94130     CI           -0.221    -0.305     -0.671     n/a          n/a    54% util.     ci-2
backend-4 (eco)             69f5ada     ECO          -0.50     -0.50      +0.05      0 (GRT)      0      n/a           backend-4
function-8                  0550923     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-7
signoff-5                   69f5ada     sign-off     -0.496    -0.496     +0.047     n/a          clean  57.1% util.   signoff-5
tree-2 (cts)                19bc682     clock tree   +0.30     0.000      +0.03      n/a          n/a    n/a           tree-2
backend-5 (grt)             19bc682     glob. route  +0.111    0.000      +0.031     0 (GRT)      n/a    n/a           backend-5
backend-5 (route)           19bc682     det. route   -2.911    -204.300   -0.011     n/a          0      n/a           backend-5
backend-5 (eco 1)           19bc682     ECO          -0.751    -2.510     +0.063     n/a          0      n/a           backend-5
function-9                  1cd3196     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-9
backend-5 (eco 2)           e35c597     ECO          -0.604    -3.800     +0.061     n/a          0      n/a           backend-5
backend-5 (eco 3)           e35c597     ECO          +0.31     0.000      +0.09      n/a          0      n/a           backend-5
signoff-6                   e35c597     sign-off     +0.306    0.000      +0.093     n/a          open   57.2% util.   signoff-6
release-1                   7e73c77     sign-off     +0.306    0.000      +0.093     0 (GRT)      clean  57.2% util.   release-1
signoff-8                   93a0cf3     sign-off     +0.306    0.000      +0.093     0 (GRT)      clean  57.2% util.   signoff-8
ci-3                        08e85b1     CI           -0.22     -0.31      n/a        n/a          n/a    54% util.     ci-3
function-10                 93a0cf3*    RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-10
gating-1                    d5e634a     RTL          n/a       n/a        n/a        n/a          n/a    n/a           gating-1
mutants-proof-1             483d7d7     RTL          n/a       n/a        n/a        n/a          n/a    n/a           mutants-proof-1
backend-6 (place)           d5e634a     placement    -0.232    -0.232     -0.644     n/a          n/a    53.3% util.   backend-6
backend-6 (cts)             d5e634a     clock tree   +0.29     0.000      +0.03      n/a          n/a    56.0% util.   backend-6
backend-6 (grt)             d202569     glob. route  -0.530    -2.8       +0.031     0 (GRT)      n/a    n/a           backend-6
backend-6 (route)           d202569     det. route   -0.155    -0.15      -0.015     n/a          0      n/a           backend-6
ci-4                        3d3ff76     CI           n/a       n/a        n/a        n/a          n/a    52.9% util.   ci-4
ci-5                        88e298f+    CI           n/a       n/a        n/a        n/a          n/a    51.6% util.   ci-5
backend-7 (grt)             88e298f     glob. route  -0.122    -0.4       +0.030     0 (GRT)      n/a    n/a           backend-7
backend-7 (route)           88e298f     det. route   +0.284    n/a        -0.046     n/a          0      n/a           backend-7
ci-6                        5c2c629     CI           n/a       n/a        n/a        n/a          n/a    51.6% util.   ci-6
release-2 (grt)             cd220e0     glob. route  -0.833    -6.7       +0.031     0 (GRT)      n/a    n/a           release-2
release-2 (route)           cd220e0     det. route   -0.374    n/a        -0.055     n/a          0      n/a           release-2
release-2 (eco 3)           2613997     ECO          -0.16     -0.19      +0.10      n/a          0      n/a           release-2
ci-7                        6e87a90     CI           n/a       n/a        n/a        n/a          n/a    51.6% util.   ci-7
release-2 (eco 5)           5c19364     ECO          +0.32     0.00       +0.10      n/a          0      n/a           release-2
release-2                   5c19364     sign-off     +0.325    0.000      +0.092     0 (GRT)      clean  56.9% util.   release-2
function-11                 cf92f1b     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-11
ci-8                        3f511f9     CI           n/a       n/a        n/a        n/a          n/a    52.7% util.   ci-8
release-3 (place)           cd72b69     placement    -0.765    -6.687     -0.655     n/a          n/a    54.6% util.   release-3
release-3 (cts)             cd72b69     clock tree   +0.30     0.000      +0.03      n/a          n/a    n/a           release-3
release-3 (grt)             cd72b69     glob. route  -0.545    -2.2       +0.032     0 (GRT)      n/a    n/a           release-3
release-3 (route)           cd72b69     det. route   +0.409    n/a        -0.010     n/a          0      n/a           release-3
release-3 (eco 3)           cd72b69     ECO          +0.41     0.00       +0.10      n/a          0      n/a           release-3
release-3                   3f511f9     sign-off     +0.405    0.000      +0.087     0 (GRT)      clean  58.5% util.   release-3
function-12                 424b5cb     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-12
function-13                 2824949     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-13
ci-9                        2824949     CI           n/a       n/a        n/a        n/a          n/a    54.0% util.   ci-9
release-4 (place)           2824949     placement    -0.46     -4.32      -0.653     n/a          n/a    56.1% util.   release-4
release-4 (cts)             2824949     clock tree   +0.19     0.000      n/a        n/a          n/a    n/a           release-4
release-4 (grt)             2824949     glob. route  -1.050    -8.5       +0.031     0 (GRT)      n/a    n/a           release-4
release-4 (route)           2824949     det. route   -0.984    n/a        +0.001     n/a          0      n/a           release-4
release-4 (eco 5)           2824949     ECO          -0.59     -1.48      +0.10      n/a          0      n/a           release-4
release-4 (eco 6)           f011910     ECO          +0.08     0.00       +0.10      n/a          0      n/a           release-4
release-4                   f011910     sign-off     +0.079    0.000      +0.072     0 (GRT)      M2.j   60.1% util.   release-4
release-4 (drc)             c14d3f6     sign-off     n/a       n/a        n/a        n/a          clean  n/a           release-4
function-14                 cedfec2     RTL          n/a       n/a        n/a        n/a          n/a    n/a           function-14
release-5 (start 1, place)  cedfec2     placement    -0.633    -30.842    -0.655     n/a          n/a    HPWL 7.71 m   release-5
release-5 (start 1, grt)    cedfec2     glob. route  n/a       n/a        n/a        2,055 (GRT)  n/a    n/a           release-5
release-5 (1.25)\*\*\*\*    0dd2839     placement    -0.280    -0.834     -0.673     n/a          n/a    HPWL 7.05 m   release-5
release-5 (place)           9561fcc     placement    -0.010    -0.010     -0.661     n/a          n/a    HPWL 6.68 m   release-5
release-5 (cts)             9561fcc     clock tree   +0.28     0.000      n/a        n/a          n/a    n/a           release-5
release-5 (grt)             9561fcc     glob. route  -0.936    -20.3      +0.031     0 (GRT)      n/a    n/a           release-5
release-5 (route)           9561fcc     det. route   -0.506    n/a        -0.032     n/a          0      n/a           release-5
release-5 (eco 6)           9561fcc     ECO          -2.36     -49.73     +0.10      n/a          0      n/a           release-5
release-5 (eco 7)           46bb88a     ECO          -0.06     -0.14      +0.10      n/a          0      n/a           release-5
release-5                   46bb88a     sign-off     -0.057    n/a        +0.098     0 (GRT)      clean  60.1% util.   release-5
ci-10                       046ec3e     CI           n/a       n/a        n/a        n/a          n/a    53.7% util.   ci-10
release-6 (eco 8)           046ec3e     ECO          +0.09     0.000      +0.10      n/a          0      n/a           release-6
release-6                   046ec3e     sign-off     +0.094    n/a        +0.098     0 (GRT)      clean  60.1% util.   release-6
ci-11                       3a6c701     CI           n/a       n/a        n/a        n/a          n/a    53.7% util.   ci-11
release-7                   7f49f66     sign-off     +0.094    n/a        +0.098     0 (GRT)      clean  60.1% util.   release-7
==========================  ==========  ===========  ========  =========  =========  ===========  =====  ============  =============

\* The frozen RTL with the bench of the commit that adds the record.

\*\* The GDS refilled by the fill script of de082bc, and the extra rule decks
left out.

\*\*\* The placement of backend-1, with the tree and flow of the commit that
adds the record.

\+ The flow lane only, with the ``Makefile`` and ``flow/flow.mk`` of
the commit that adds the record.

\*\*\*\* With ``-routability_target_rc_metric 1.25`` added to the placer's
arguments in ``flow/config.mk``; that setting was not kept.
