# ----------------------------------------------------------------------------
# __init__.py
# Reference model package of the trigger engine
# ----------------------------------------------------------------------------

from .trigger_engine_model import TriggerEngineModel

__all__ = ["TriggerEngineModel"]
