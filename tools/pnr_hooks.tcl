# ROUTER SETTINGS
set_effort normal
