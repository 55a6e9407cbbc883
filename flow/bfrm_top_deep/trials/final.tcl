# The level's own clock settings
