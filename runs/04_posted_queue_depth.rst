.. ----------------------------------------------------------------------------
.. 04_posted_queue_depth.rst : posted-write queue depth and enqueue rate
.. ----------------------------------------------------------------------------

Run 04: posted-write queue depth
================================

The sustained workload of the testbench (``test=workload``) measured an
enqueue rate of 0.990 to 0.993 against the specification's one a cycle, while
the dequeue rate was 1.000. PDCP offered a descriptor every cycle and the
block refused 60 to 87 offers in the 8,000-cycle window. Every refusal came
from ``post_ready`` low, with status reads on or off.

The queue's ready is registered and promises room a cycle ahead without
counting the writes that issue in between, so with four words it fell once
three were queued. A dequeue that reads one bank for several cycles holds the
writes to that bank, and its reads of entries just posted block their own
writes. The protocol model of the queue pipelines had pointed at the same
limit.

The queue was deepened to eight words, with its level counters widened. The
following table gives the testbench figures before and after.

==========================  ===========  ===========
Figure                      Four words   Eight words
==========================  ===========  ===========
``enqueue_rate``            0.990-0.993  1.000
``dequeue_rate``            1.000        1.000
``bank_pattern`` rates      0.993/1.000  1.000/1.000
==========================  ===========  ===========

The store's unit test then failed its bank-spread check (2,456 of 9,996
allocations in one of the last four banks, against a limit of 5%), which is
listed as open until the allocator is revised.
