Top setup paths at SS
=====================

The top meets setup at sign-off by 14.5 ps in revision A (top-a-41) and by
19.9 ps in revision B (top-b-08), and by 5.2 and 12.0 ps in the flow's own
extraction. We timed both final layouts again the way sign-off times its setup
corner, to see which paths set that margin and how their delay divides between
cells and wires. Nothing in the layouts, constraints or RTL changed.

Sessions
--------

Each session reads the ECO's final database, the lanes' slow Liberty views,
the functional constraints (``mode_func.sdc`` and then ``func.sdc``) and the
parasitics that sign-off extracted for its SS corner, with clocks
propagated and one corner loaded. Those parasitics come from the ninth
whole run of top-a-41 (written at 20:34 on 26 December) and the second of
top-b-08 (22:13). Before timing, the report maker checks that the sign-off
run it compares with was made on the same final DEF. We ran, at two threads
and at commit e19587e, which holds the scripts of a7a7f7a, on 27 December::

    make setup_paths LEVEL=lue_top REVISION=a THREADS=2 PATHS_OUT=build/paths_s12/a
    make setup_paths LEVEL=lue_top REVISION=b THREADS=2 PATHS_OUT=build/paths_s12/b

The make target ``setup_paths`` came with commit 6bb5cbc. Revision A
ran from 07:38:50 and revision B from 07:38:57, and each took about 7 s.

::

    lue_top-a: worst setup +14.37 ps to registers and lane pins, sign-off +14.54 ps; +13.19 ps with output ports; session 7 s
    lue_top-a: over the 20 paths, cell arcs 12420.6 ps (98.2%), wire arcs 225.6 ps (1.8%)
    PASS lue_top-a: worst setup +14.37 ps, -0.17 ps from sign-off's
    lue_top-b: worst setup +19.85 ps to registers and lane pins, sign-off +19.93 ps; +19.85 ps with output ports; session 7 s
    lue_top-b: over the 20 paths, cell arcs 14549.4 ps (95.8%), wire arcs 630.7 ps (4.2%)
    PASS lue_top-b: worst setup +19.85 ps, -0.08 ps from sign-off's

=======================================  ===========  ===========
Figure (SS, functional mode)             top-a-41     top-b-08
=======================================  ===========  ===========
Sign-off, worst setup                    +14.54 ps    +19.93 ps
Ours, registers and lane pins            +14.37 ps    +19.85 ps
Ours, output ports                       +13.19 ps    +22.3 ps
Same endpoints as sign-off's 20 worst    20           14
Largest difference at one of ours        -1.15 ps     -4.32 ps
Ours on the flow's own parasitics        +5.17 ps     +12.00 ps
=======================================  ===========  ===========

The register paths agree with sign-off within 0.2 ps at the worst endpoint.
We compared our twenty endpoints with sign-off's own list of slacks for the
same run. In A they are the same twenty, and every slack is within 0.4 ps
but one (``u_round_sum.chain_data[2][6]``, 1.15 ps tighter here), which we
did not trace. On the flow's own parasitics the same sessions read the
flow's +5.18 and +12.0 ps to within 0.01 ps, so the gap of 8 to 9 ps
between the flow and sign-off lies in the extraction alone.

Where our timing differs
------------------------

**Output ports.** The port budgets count from a reference register whose
clock arrives nearest the mean. Our timer takes that register's clock early,
with reconvergence credit, and sign-off's timer takes it late. In A, 348 of
the 397 output slacks that sign-off lists are 20 to 55 ps tighter in our
session (38 ps at the median), while sign-off's worst output is
``out_data[55]`` at +65.6 ps. We therefore rank outputs apart and leave them
out of the tables. An OpenROAD session on top-a-41's DEF with the same inputs
(3 min 52 s, in the scratch folder) gave sign-off's figures exactly. Its
report of ``scan_out[44]`` ends as follows, where ours reads +13.19 ps
against the reference's early clock (516.1 ps) with 15.2 ps of credit:

::

    worst slack max 14.54
     586.40 1487.40   clock network delay (propagated)
     -27.00 1460.40   clock uncertainty
       0.00 1460.40   clock reconvergence pessimism
            1460.40 ^ u_round_sum.part_a[3][124]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     -10.00 1450.40   output external delay
              68.36   slack (MET)

**One cell arc in B.** Six of B's twenty differ from sign-off's list because
our timer reads a few paths up to 4.3 ps tighter. On
``u_final_rounds.m_word[3][1][7]`` (ours +20.79, sign-off +25.08 ps) every arc
agrees within 0.2 ps but one. Cell ``_132964_`` (AO332x1, SLVT) has its A2
and A3 pins on one net, and its A2 to Y arc reads 35.5 ps here against
31.3 ps in sign-off's timer, with the same input slew (26.3 ps) and load.
Sign-off's figure is the largest of the library's arcs from A2 (29.8 ps)
with the 5% derate, and our timer's own delay report gives 29.5 ps for the
arc, so our path adds about 4 ps where two pins of the cell share a net. We
did not find out why. The other five endpoints and A's one outlier were not
traced.

The worst endpoints
-------------------

Delay runs from the launching register's clock pin (for an input, from its
arrival at the port) to the capturing register's D pin, clock-to-output
included. Cell arcs are the arcs through a cell and wire arcs those from a
driver's output to the next input. Every delay carries the 5% late derate.
Cells counts the cells between the two registers, Buffers the BUF and HB
cells among them, and SLVT those of the SLVT library. Length is the Manhattan
distance in um from start to end (cell centres, or the pin of a lane or a
port). Wire C is the wire's share of the capacitance that the path's drivers
see.

Top-a-41:

==  =====================================  ==================================  =====  =====  ===========  ==========  =====  =======  ====  ======  ======
#   Endpoint                               Startpoint                          Slack  Delay  Cells (ps)   Wires (ps)  Cells  Buffers  SLVT  Length  Wire C
==  =====================================  ==================================  =====  =====  ===========  ==========  =====  =======  ====  ======  ======
1   ``u_round_sum.chain_data[2][81]``      ``u_round_sum.chain_kind[1][1]``    +14.4  784.7  769.4 (98%)  15.3 (2%)   28     3        27    72      35%
2   ``u_round_sum.chain_data[2][90]``      ``u_round_sum.chain_kind[1][1]``    +14.5  782.5  768.7 (98%)  13.8 (2%)   28     2        26    72      34%
3   ``u_round_sum.chain_data[2][93]``      ``u_round_sum.chain_kind[1][1]``    +14.6  795.2  787.7 (99%)  7.5 (1%)    29     2        25    37      25%
4   ``u_round_sum.chain_data[2][94]``      ``u_round_sum.chain_kind[1][1]``    +15.3  797.0  789.0 (99%)  8.0 (1%)    29     2        25    46      27%
5   ``u_round_sum.chain_data[2][47]``      ``u_round_sum.chain_kind[1][1]``    +16.2  788.4  771.8 (98%)  16.6 (2%)   31     1        31    87      36%
6   ``u_round_sum.chain_data[2][13]``      ``u_round_sum.chain_kind[1][1]``    +17.3  791.6  783.2 (99%)  8.4 (1%)    27     3        22    34      28%
7   ``u_round_sum.chain_data[1][226]``     ``u_round_sum.chain_data[0][224]``  +17.6  799.4  779.6 (98%)  19.8 (2%)   30     5        30    193     52%
8   ``u_challenge.captured[127]``          ``chal_data[127]``                  +17.6  320.0  316.5 (99%)  3.5 (1%)    9      8        0     25      55%
9   ``u_ingress.in_ready``                 ``in_data[170]``                    +17.7  403.5  373.2 (92%)  30.3 (8%)   15     3        15    195     67%
10  ``u_round_sum.chain_data[2][6]``       ``u_round_sum.chain_kind[1][1]``    +18.1  794.7  783.6 (99%)  11.1 (1%)   27     3        23    62      30%
11  ``u_round_sum.chain_data[2][84]``      ``u_round_sum.chain_kind[1][1]``    +18.1  781.2  765.6 (98%)  15.5 (2%)   28     3        27    76      35%
12  ``u_round_sum.chain_data[2][77]``      ``u_round_sum.chain_kind[1][1]``    +18.5  782.6  773.2 (99%)  9.4 (1%)    27     2        24    48      30%
13  ``u_ingress.ready_q``                  ``in_data[170]``                    +18.7  403.2  373.2 (93%)  30.0 (7%)   15     3        15    202     67%
14  ``u_challenge.captured[36]``           ``chal_data[36]``                   +19.1  319.4  317.0 (99%)  2.5 (1%)    9      8        0     29      57%
15  ``u_challenge.captured[26]``           ``chal_data[26]``                   +19.9  314.4  311.6 (99%)  2.9 (1%)    9      8        0     38      57%
16  ``u_round_sum.chain_data[2][83]``      ``u_round_sum.chain_kind[1][1]``    +20.4  778.3  764.9 (98%)  13.5 (2%)   28     3        27    75      34%
17  ``u_challenge.captured[23]``           ``chal_data[23]``                   +20.7  316.8  313.7 (99%)  3.1 (1%)    9      8        0     31      61%
18  ``u_round_sum.chain_data[2][92]``      ``u_round_sum.chain_kind[1][1]``    +20.9  776.2  768.2 (99%)  8.1 (1%)    27     2        24    48      27%
19  ``u_total_inverter.out_inverse[112]``  ``u_total_inverter.post_norm_pq``   +21.4  801.8  797.3 (99%)  4.5 (1%)    29     3        27    21      16%
20  ``u_challenge.captured[89]``           ``chal_data[89]``                   +22.3  315.3  313.3 (99%)  2.1 (1%)    7      6        0     25      60%
==  =====================================  ==================================  =====  =====  ===========  ==========  =====  =======  ====  ======  ======

Top-b-08:

==  ===================================  ==================================  =====  =====  ===========  ==========  =====  =======  ====  ======  ======
#   Endpoint                             Startpoint                          Slack  Delay  Cells (ps)   Wires (ps)  Cells  Buffers  SLVT  Length  Wire C
==  ===================================  ==================================  =====  =====  ===========  ==========  =====  =======  ====  ======  ======
1   ``u_final_rounds.m_word[2][1][16]``  ``u_final_rounds.mul_tag[2][7]``    +19.9  780.9  742.2 (95%)  38.6 (5%)   29     3        29    173     52%
2   ``u_final_rounds.m_word[0][1][16]``  ``u_final_rounds.mul_tag[2][7]``    +19.9  781.9  742.8 (95%)  39.1 (5%)   29     3        29    168     52%
3   ``u_final_rounds.m_word[1][1][16]``  ``u_final_rounds.mul_tag[2][7]``    +20.6  781.5  742.4 (95%)  39.1 (5%)   29     3        29    167     52%
4   ``u_final_rounds.m_word[3][1][7]``   ``u_final_rounds.mul_tag[2][7]``    +20.8  765.0  733.0 (96%)  32.0 (4%)   30     4        30    156     47%
5   ``u_final_rounds.m_word[2][3][0]``   ``u_final_rounds.mul_tag[2][7]``    +21.2  775.4  748.2 (96%)  27.2 (4%)   32     4        32    123     44%
6   ``u_final_rounds.m_word[3][1][16]``  ``u_final_rounds.mul_tag[2][7]``    +21.3  781.2  742.3 (95%)  38.9 (5%)   29     3        29    170     52%
7   ``u_ingress.in_ready``               ``in_data[9]``                      +21.4  402.9  371.6 (92%)  31.2 (8%)   15     4        14    82      70%
8   ``u_final_rounds.m_word[2][1][18]``  ``u_final_rounds.mul_tag[2][7]``    +22.2  776.0  741.1 (95%)  34.9 (5%)   30     4        30    172     52%
9   ``u_final_rounds.m_word[0][1][7]``   ``u_final_rounds.mul_tag[2][7]``    +22.4  764.6  732.7 (96%)  31.9 (4%)   30     4        30    153     47%
10  ``u_final_rounds.m_word[0][1][19]``  ``u_final_rounds.mul_tag[2][7]``    +22.5  776.1  739.6 (95%)  36.5 (5%)   30     5        30    156     49%
11  ``u_final_rounds.m_word[2][1][19]``  ``u_final_rounds.mul_tag[2][7]``    +22.6  775.5  739.2 (95%)  36.3 (5%)   30     5        30    162     49%
12  ``u_final_rounds.m_word[2][1][14]``  ``u_final_rounds.mul_tag[2][7]``    +22.7  775.6  736.6 (95%)  39.0 (5%)   29     3        29    174     52%
13  ``u_final_rounds.m_word[2][1][7]``   ``u_final_rounds.mul_tag[2][7]``    +23.1  765.4  733.2 (96%)  32.2 (4%)   30     4        30    161     47%
14  ``u_round_sum.part_a[4][3]``         ``u_round_sum.part_a[4][0]``        +23.2  787.9  782.4 (99%)  5.5 (1%)    21     2        16    5       22%
15  ``u_final_rounds.m_word[1][1][7]``   ``u_final_rounds.mul_tag[2][7]``    +23.8  765.1  733.0 (96%)  32.1 (4%)   30     4        30    156     47%
16  ``u_round_sum.part_b[4][11]``        ``u_round_sum.part_b[5][0]``        +23.8  828.4  820.5 (99%)  7.9 (1%)    25     1        20    7       24%
17  ``u_final_rounds.m_word[0][1][14]``  ``u_final_rounds.mul_tag[2][7]``    +23.9  776.8  737.5 (95%)  39.3 (5%)   29     3        29    162     52%
18  ``u_round_sum.chain_data[1][161]``   ``u_round_sum.chain_data[0][161]``  +24.1  777.2  752.1 (97%)  25.1 (3%)   30     4        26    174     51%
19  ``u_final_rounds.g_word[2][1][2]``   ``u_final_rounds.mul_tag[2][7]``    +24.3  772.3  744.5 (96%)  27.7 (4%)   28     4        28    123     47%
20  ``u_final_rounds.m_word[0][2][14]``  ``u_final_rounds.mul_tag[2][6]``    +24.4  770.5  734.3 (95%)  36.2 (5%)   28     3        28    185     53%
==  ===================================  ==================================  =====  =====  ===========  ==========  =====  =======  ====  ======  ======

The down bus's worst endpoints, which the same sessions list apart:

========  ===========================  =========================  =====  =====  ===========  ===========  =====  =======  ====  ======  ======
Top       Endpoint                     Startpoint                 Slack  Delay  Cells (ps)   Wires (ps)   Cells  Buffers  SLVT  Length  Wire C
========  ===========================  =========================  =====  =====  ===========  ===========  =====  =======  ====  ======  ======
top-a-41  ``u_down_bus.dn_data[231]``  ``u_down_bus.deal_valid``  +43.8  749.4  657.8 (88%)  91.6 (12%)   19     14       19    394     79%
top-a-41  ``u_down_bus.dn_data[45]``   ``u_down_bus.skid_valid``  +50.1  733.7  542.1 (74%)  191.6 (26%)  17     12       16    353     81%
top-a-41  ``u_down_bus.dn_data[43]``   ``u_down_bus.skid_valid``  +51.4  726.3  554.8 (76%)  171.6 (24%)  16     11       14    336     81%
top-a-41  ``u_down_bus.dn_data[210]``  ``u_total_path.issue``     +51.6  732.3  549.5 (75%)  182.9 (25%)  15     11       14    376     83%
top-a-41  ``u_down_bus.dn_data[55]``   ``u_down_bus.skid_valid``  +52.7  741.0  654.2 (88%)  86.8 (12%)   20     15       20    319     80%
top-b-08  ``u_down_bus.dn_data[249]``  ``u_total_path.issue``     +48.8  717.1  597.6 (83%)  119.5 (17%)  14     10       12    481     76%
top-b-08  ``u_down_bus.dn_data[244]``  ``u_total_path.issue``     +66.6  698.3  597.4 (86%)  100.9 (14%)  14     10       13    483     75%
top-b-08  ``u_down_bus.dn_data[197]``  ``u_down_bus.skid_valid``  +67.6  702.8  616.2 (88%)  86.6 (12%)   17     13       17    477     77%
top-b-08  ``u_down_bus.dn_data[110]``  ``u_total_path.issue``     +67.8  706.6  607.3 (86%)  99.3 (14%)   13     9        12    450     77%
top-b-08  ``u_down_bus.dn_data[81]``   ``u_total_path.issue``     +67.8  706.1  590.9 (84%)  115.2 (16%)  14     10       14    431     79%
========  ===========================  =========================  =====  =====  ===========  ===========  =====  =======  ====  ======  ======

Cause
-----

On sign-off's parasitics the narrow margin of both tops is set by deep
single-cycle logic, not by the down bus. In top-a-41, twelve of the twenty
worst endpoints are the sum chain's registers, eleven of them in column 2,
where the register decodes the kind of the sum from column 1 and adds that
sum to its own part (two Mersenne-31 additions with their carry chains) in
one cycle. Each path runs through 27 to 31 cells, nearly all SLVT already,
over 34 to 87 um (193 um for the one in column 1), and 98 to 99% of its delay
is in the cell arcs. The others are the challenge's capture registers behind
the east pins (seven to nine cells, almost all input buffers, within the
450 ps input budget), the ingress's two ready registers (the path that their
later clock was made for) and one register of the total inverter. In top-b-08, sixteen are the
final rounds' operand and group words, where the multiplier's last tag
selects the word that takes the accumulated sum: 28 to 32 cells, all SLVT,
123 to 185 um and 4 to 5% of the delay in wire arcs.

These paths take about 780 ps of the 901 ps period, and the clock tree's
skew takes much of the rest. On the worst path of A the launching
register's clock arrives at 585.7 ps and the capturing register's at
504.2 ps (early), less 32.5 ps of reconvergence credit, so 49 ps of the
period goes to skew, beside 27 ps of uncertainty and 25.9 ps of setup time.
On B's worst path the launch is at 648.7 ps and the capture at 568.7 ps with
20.4 ps of credit, which is 60 ps. These figures come from path reports
made in scratch sessions on the same inputs. The one of A's worst path reads:

::

    585.72  585.72   clock network delay (propagated)
      0.00  585.72 ^ u_round_sum.chain_kind[1][1]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
    ...
    504.21 1405.21   clock network delay (propagated)
    -27.00 1378.21   clock uncertainty
     32.47 1410.68   clock reconvergence pessimism
    -25.90 1384.78   library setup time
             14.37   slack (MET)

The down bus's paths are the long ones: 320 to 480 um through 9 to 15
buffers, with 12 to 26% of their delay in wire arcs and 75 to 83% of their
load in wire. They are also almost all SLVT, and they have 43.8 ps (A) and
48.8 ps (B) to spare. In earlier runs of the same RTL (top-a-29 to
top-a-38) the flow's own timing had them among the last failing paths, and
runs that differ in a few cells move the top's slack by 20 to 40 ps. We did
not study that spread here.

Wire arcs are small on every logic path, but the wire still costs delay
through the cells, since a driver's delay grows with the wire capacitance
it sees. On the worst path of A that capacitance is 35% of the load, and on
B's 52%.

Checks
------

The report maker fails when a file is missing, the sign-off report was made
on another DEF, the session stops or prints an error, the constraints or
parasitics print an unexpected warning, a driven net has no parasitics, a
row of the session's table is not understood, a table has fewer paths than
asked for, the cell and wire shares of a path do not add up to its delay,
or the worst slack to registers and lane pins is more than 0.5 ps from
sign-off's. We saw it fail on bad inputs:

::

    python3 scripts/setup_paths.py --revision a --pnr "$PNR" --spef build/lue_top-a/results/asap7/lue_top/eco/6_final.spef --out build/paths_s12/a_flow_spef
    FAIL lue_top-a: worst setup +5.17 ps is -9.37 ps from sign-off's +14.54 ps (at most 0.5 ps)
    python3 scripts/setup_paths.py --revision b --pnr "$PNR" --spef build/lue_top-b/results/asap7/lue_top/eco/6_final.spef --out build/paths_s12/b_flow_spef
    FAIL lue_top-b: worst setup +12.00 ps is -7.93 ps from sign-off's +19.93 ps (at most 0.5 ps)
    python3 scripts/setup_paths.py --revision a --pnr "$PNR" --signoff build/signoff/lue_top-b/report.json --out build/paths_s12/a_wrong_report
    FAIL lue_top-a: no setup slack of func at SS in /work/main/build/signoff/lue_top-b/report.json: KeyError('build/lue_top-a/final/lue_top.def')
    python3 scripts/setup_paths.py --revision a --pnr '' --out build/paths_s12/a_nopnr
    FAIL lue_top-a: no place and route command: give --pnr or set PNR

Here ``$PNR`` stands for the make variable's place-and-route command. The
first two give the flow's own parasitics in place of sign-off's and the
third the other revision's sign-off report, and all four exited with 1.

Not done
--------

Only setup in the functional mode at SS was timed. Hold, the shift mode and
the other corners were not. Output ports are not in the tables, since our
timer reads them tighter than sign-off does. In B only one of the six
differing endpoints was traced, and A's one outlier was not. The split into
cell and wire arcs leaves the wire's capacitance inside the cell arcs, and
only the Wire C column shows it. We made no change to the layouts or the
RTL, and we did not rerun sign-off.
