# CLOCK-DOMAIN CROSSINGS
