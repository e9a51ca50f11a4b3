# The tree and route stages of release 2.0 time without the crosstalk terms of the
# sign-off aim that placement stores. With them, setup repair behind the tree took
# the clock as out of reach and stopped early, and its hold guard padded hold against
# those terms. The rest of the aim stays, and the database keeps the setting for the
# route stage.
set_signoff_parts -crosstalk_terms 0
