# ----------------------------------------------------------------------------
# __init__.py  Reference model of the receive PCS and group aligner
# ----------------------------------------------------------------------------
"""Reference model of Teramo-PCS, run from the repository root.

    python3 -m model.rxpcs vectors --case smoke --out tests/cases/model_vectors/smoke
    python3 -m model.rxpcs rates
    python3 -m unittest model.test_rxpcs

In Python, PhyTransmitter builds one PHY's lanes from a PhyConfig, Stimulus
joins four of them into per-cycle pma_* words, PhyReceiver gives one PHY's
blocks at blk_* and GroupReceiver the words at grp_*.
"""

from .blocks import LANES, PHYS
from .group import GroupReceiver, word_blocks, word_types
from .receive import LaneReceiver, PhyReceiver
from .transmit import PhyConfig, PhyTransmitter, Stimulus, valid_pattern
