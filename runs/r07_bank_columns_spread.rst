Bank columns spread over the core width
=======================================

The banks stand in seven columns from the west edge of the core to x = 158 um, with 12 um
channels, and the east quarter of the die holds little more than the register block. The
south pins span the whole edge. This run tried the one redesign that the data flow
suggests: the same columns spread over the whole core width, so that the logic under
them meets the whole span of south pins, and the channels widened to what the buses
need with room to spare.

Channel width
-------------

Four banks open onto each channel. Their read and write buses, 4 x (64 + 64) wires, and
about 40 address and enable wires leave its south mouth. The vertical layers give 27.8
(M3), 20.8 (M5) and 15.6 (M7) tracks per um, 64 in all, or 48 with the router's 25%
reserve, and some 40 once the supply straps are taken off. The wires alone then take
about 14 um of channel. The 12 um channels of the packed floorplan route, with part of
that wiring on the horizontal layers under the banks, but the tightest place on the die
at global route lies in a channel, at (68.4, 88.9) um, where the two bank rows meet. Spread evenly, the 92.9 um of free core width gives four channels of
23.0 um, 1.6 times what the wires take, with the rest for the channel's own registers.
The clock pins moved over the channel nearest the die's centre, and the APB and scan pins
stayed over the east channel, at 0.192 um pitch.

Results
-------

Both runs from commit dae8309 (placement repair, hold repaired at the tree and route
stages), 6 threads. The drop is the own analysis at placement with the estimate of 76 mW,
at 1.25 times.

==================================  ======================  ======================
Figure                              Packed (kept)           Spread
==================================  ======================  ======================
Placed setup slack, ideal clocks    +24.4 ps                +44.3 ps
Setup slack after the tree          +21.2 ps                +28.7 ps
Final setup slack (flow)            +40.3 ps                +31.2 ps
Final hold slack (flow)             +5.1 ps                 +5.1 ps
First-pass route overflow           7,509 tracks on         10,555 tracks on
                                    4,483 gcell edges       6,390 gcell edges
Overflow after global routing       0                       5 tracks, at bank pins
Tightest gcell                      98%                     102%
Placed wire length (HPWL)           266,926 um              274,844 um
Global route wire length            361,113 um              372,336 um
Detailed route wire length          296,202 um              305,597 um
Hold buffers                        555                     602
Drop at 1.25 x, VDD and VSS         1.45%, 2.04%            2.22%, 1.77%
==================================  ======================  ======================

The placed cells did not follow the banks to the south pins. In the spread floorplan the
placer pulled the datapath up into the wider channels, close to the banks, and left the
south-west and south-east corners of the band almost as empty as before, since each
level's logic belongs beside its own bank and the event price is broadcast to every
level. The level-to-level and broadcast wires grew by 3%, the first-pass overflow by 40%,
and five gcell edges at bank pins stayed over capacity. The register block, now squeezed
into the 23 um east channel under 104 pins at 0.192 um pitch, drew the worst VDD drop to
the north-east corner. The better placed slack did not survive routing.

Decision
--------

The packed floorplan is kept. It routes with less wire and congestion, fewer hold buffers
and more final slack. The spread variant's changes (channel of 22.8 um requested, clock
pins over the nearest channel) stay out of the flow.
