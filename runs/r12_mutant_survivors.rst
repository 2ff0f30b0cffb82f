Mutant survivors
================

The mutants check of run 19 (and of ``make ci``) catches 26 of 30 in the draw over all modules and 17 of 20 in
the control draw, with every run passing when no mutant is on. Two bench frames were added for it. One puts
the bottom row of every pair at a sum of 255 modulo 256 (step 0x1001 across a row of 255s), so that a one in
the lowest bit of a bottom-row partial product carries into the truncated row sum. This catches survivor 27 at
the first pair of the first line. The other raises ``scan_mode`` inside a reset of all three domains.

The survivors, none of which changes a port in any cycle by the reasoning below (no proof was run for them):

=========  =======================================================  ==================================================
Mutant     Change                                                   Why no port changes
=========  =======================================================  ==================================================
0, 16      a bank's read enable widened (all draw)                  the extra read only reloads that bank's read
92, 102    the same (control draw)                                  register, which rendering reloads before the
                                                                    aligner uses it, and a write that meets it is kept
9          reset value of a read register's enable                  the word it loads is never used before the next
                                                                    real read
12         the render clock gate held open                          the extra clocking loads registers whose values
                                                                    are qualified by a valid or restarted by the
                                                                    pair's first read
93         the FIFO stop released before the cleared write          matters only for a reset shorter than the FIFO
           pointer has crossed (control draw)                       handshake, which the 300 ns minimum rules out
=========  =======================================================  ==================================================

Mutant 3 (the render clock gate's enable) counts as equivalent only when the tool's proof finishes within about
a minute. On a loaded machine it may not, and the all draw then falls to 25 of 30, below the 26 needed.
