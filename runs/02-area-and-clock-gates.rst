Area reduction and explicit clock gates
=======================================

Synthesis kept every register by name for the equivalence and sign-off RTL
checks, and with kept registers it inferred no clock gate (its log: no
enable can be taken). About a third of the front end's cells were hold
multiplexers of enabled registers. The front end now gates the clock of
each register group that loads as a whole through the ``clock_gate``
wrapper, and the coder keeps fewer record bits, 32-bit output chunks and a
divider of ten radix-4 stages.

==========================  ===========  ===========  ===========
``make synth``              Cells        Registers    Lanes
==========================  ===========  ===========  ===========
4b73484 and later (23:24)   178,987      29,282       4
coder rework (00:16)        164,297      27,134       4
ab1ac8c                     127,711      24,882       3
11ed860                     127,939      24,742       3
==========================  ===========  ===========  ===========

The block is still 28% above the ceiling of 100,000 cells and 2.6 times the
plan. The registers that remain are mostly the front end's search table,
walk contexts and held head words, and the coder's eight slots.
