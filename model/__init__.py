# ==========================================================================
# __init__.py  Reference model of the Pendant-XC slice
# ==========================================================================

from .engine import ChainError, Engine, PageError, Result, Status, lookup
from .layout import FULL, IDLE, Geometry, Word, decode, encode
from .page import Connection, Page
from .switch import CrossConnect, PendingError, egress_cycle, ingress_cycle
