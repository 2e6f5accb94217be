# ECO edits of the top, applied to its routed database
