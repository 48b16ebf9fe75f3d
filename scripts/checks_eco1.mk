# Release 1.1 sign-off and own checks on the ECO layout
