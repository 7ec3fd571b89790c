"""Eppingen-ECMP reference model"""

from .partition import (Descriptor, Hit, Result, encode_member, encode_flowlet, member_slot,
                        candidate_offsets, best_candidate)
from .quality import fold, band
from .top import EcmpModel
from . import registers

__all__ = [
    "Descriptor", "Hit", "Result", "encode_member", "encode_flowlet", "member_slot",
    "candidate_offsets", "best_candidate", "fold", "band", "EcmpModel", "registers",
]
