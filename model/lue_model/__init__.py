from .field import P, Ext, NonCanonical
from .block import Block, Beat, Inverse
