Revision B is a timing ECO on revision A's routed database and changes no RTL or test, so no patch is kept here.
