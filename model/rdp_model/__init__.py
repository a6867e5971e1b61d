# ============================================================================
# __init__.py
# Bit-exact model of the radar Doppler processor
# ============================================================================

from . import geometry, scene, fixed, detect, engine, reference, link, output, numbering

__all__ = ['geometry', 'scene', 'fixed', 'detect', 'engine', 'reference', 'link', 'output', 'numbering']
